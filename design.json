{
  "top": "hpm_top",
  "files": [
    "build/src/rtl/common/hpm_clock_gate.sv",
    "build/src/rtl/common/hpm_sram_128x64.sv",
    "build/src/rtl/common/hpm_sram_256x128.sv",
    "build/src/rtl/common/hpm_sram_256x64.sv",
    "build/src/rtl/common/hpm_sram_64x64.sv",
    "build/src/rtl/common/hpm_sync.sv",
    "build/src/rtl/slice/hpm_slice.sv",
    "build/src/rtl/slice/hpm_slice_bank.sv",
    "build/src/rtl/slice/hpm_slice_hash.sv",
    "build/src/rtl/slice/hpm_slice_issue.sv",
    "build/src/rtl/slice/hpm_slice_report.sv",
    "build/src/rtl/slice/hpm_slice_row.sv",
    "build/src/rtl/copy/hpm_copy.sv",
    "build/src/rtl/copy/hpm_copy_arrival.sv",
    "build/src/rtl/copy/hpm_copy_buffer.sv",
    "build/src/rtl/copy/hpm_copy_commit.sv",
    "build/src/rtl/copy/hpm_copy_credit.sv",
    "build/src/rtl/copy/hpm_copy_issue.sv",
    "build/src/rtl/copy/hpm_copy_lowest.sv",
    "build/src/rtl/copy/hpm_copy_release.sv",
    "build/src/rtl/copy/hpm_copy_skid.sv",
    "build/src/rtl/copy/hpm_copy_slot.sv",
    "build/src/rtl/copy/hpm_copy_snoop.sv",
    "build/src/rtl/copy/hpm_copy_status.sv",
    "build/src/rtl/copy/hpm_copy_tags.sv",
    "build/src/rtl/copy/hpm_copy_writer.sv",
    "build/src/rtl/top/hpm_top.sv",
    "build/src/rtl/top/hpm_top_epoch.sv",
    "build/src/rtl/top/hpm_top_free.sv",
    "build/src/rtl/top/hpm_top_heap.sv",
    "build/src/rtl/top/hpm_top_ingress.sv",
    "build/src/rtl/top/hpm_top_intake.sv",
    "build/src/rtl/top/hpm_top_launch.sv",
    "build/src/rtl/top/hpm_top_recent.sv",
    "build/src/rtl/top/hpm_top_regs.sv",
    "build/src/rtl/top/hpm_top_west.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hpm_top_tb",
    "files": [
      "build/src/tb/hpm_tb_memory.sv",
      "build/src/tb/hpm_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=epochs",
      "+test=registers",
      "+test=dirty",
      "+test=aborts",
      "+test=resets",
      "+test=credits",
      "+test=reports",
      "+test=flush",
      "+test=restarts",
      "+test=reset_status"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/src/model/hpm_model/__init__.py",
  "macros": [
    "hpm_slice",
    "hpm_copy",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/hpm_top.tcl",
    "sdc": [
      "constraints/hpm_top_func.sdc",
      "constraints/hpm_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
