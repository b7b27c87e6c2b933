{
  "top": "hpm_slice",
  "files": [
    "rtl/common/hpm_clock_gate.sv",
    "rtl/common/hpm_sram_64x64.sv",
    "rtl/slice/hpm_slice.sv",
    "rtl/slice/hpm_slice_bank.sv",
    "rtl/slice/hpm_slice_hash.sv",
    "rtl/slice/hpm_slice_issue.sv",
    "rtl/slice/hpm_slice_report.sv",
    "rtl/slice/hpm_slice_row.sv"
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
    "sync": true
  },
  "bench": {
    "top": "hpm_top_tb",
    "files": [
      "rtl/common/hpm_sram_128x64.sv",
      "rtl/common/hpm_sram_256x128.sv",
      "rtl/common/hpm_sram_256x64.sv",
      "rtl/common/hpm_sync.sv",
      "rtl/copy/hpm_copy.sv",
      "rtl/copy/hpm_copy_arrival.sv",
      "rtl/copy/hpm_copy_buffer.sv",
      "rtl/copy/hpm_copy_commit.sv",
      "rtl/copy/hpm_copy_credit.sv",
      "rtl/copy/hpm_copy_issue.sv",
      "rtl/copy/hpm_copy_lowest.sv",
      "rtl/copy/hpm_copy_release.sv",
      "rtl/copy/hpm_copy_skid.sv",
      "rtl/copy/hpm_copy_slot.sv",
      "rtl/copy/hpm_copy_snoop.sv",
      "rtl/copy/hpm_copy_status.sv",
      "rtl/copy/hpm_copy_tags.sv",
      "rtl/copy/hpm_copy_writer.sv",
      "rtl/top/hpm_top.sv",
      "rtl/top/hpm_top_epoch.sv",
      "rtl/top/hpm_top_free.sv",
      "rtl/top/hpm_top_heap.sv",
      "rtl/top/hpm_top_ingress.sv",
      "rtl/top/hpm_top_intake.sv",
      "rtl/top/hpm_top_launch.sv",
      "rtl/top/hpm_top_recent.sv",
      "rtl/top/hpm_top_regs.sv",
      "rtl/top/hpm_top_west.sv",
      "tb/hpm_tb_memory.sv",
      "tb/hpm_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=epochs",
      "+test=registers",
      "+test=dirty",
      "+test=aborts",
      "+test=resets",
      "+test=credits",
      "+test=reports"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hpm_model/__init__.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/hpm_slice.tcl",
    "sdc": [
      "constraints/hpm_slice_func.sdc",
      "constraints/hpm_slice_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
