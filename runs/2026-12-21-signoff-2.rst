Whole sign-off runs of 2026-12-21, second series
================================================

The runs of this series take the sources of one commit from a clean worktree, so that edits made
while a run goes on cannot reach it, and read the layout from the common build folder. Eight cores
each, one run at a time. The lines below are excerpts of the command's own summary.

Slice (14:54, earlier layout with M5 straps 5.4 um apart)
---------------------------------------------------------

The verdict is FAIL on the mutant check alone, with the IR drop open. Slack passes at every mode
and corner (setup +28.0 ps, hold +1.6 ps), as do the testbench on RTL and netlists, coverage, power
(271.0 mW, register-file power being the specification's estimate on abstract models), DRC, LVS and
routing. This run wrote the slice's first row of ``runs/signoff.csv``.

::

   PASS  slack        36 of 36 items passed, 294 s
   PASS  bench        12 of 12 items passed, 323 s
   PASS  coverage     3 of 3 items passed, 391 s
   PASS  power        3 of 3 items passed, 1159 s
   PASS  drc          3 of 3 items passed, 1220 s
   OPEN  ir           0 of 2 items passed, 1280 s
           fail drop/VDD: 1.0236 % (at most 0.75), 7.16 mV at macro_clock_buffer_21 (39.528, 115.83)
           fail drop/VSS: 1.0247 % (at most 0.75), 7.17 mV at g_row[0].u_row.g_bank[0].u_bank.u_ram.u_macro (4.99, 14.496)
           note: static, with ideal supplies: VDD over its 22 pin shapes on M5; VSS over its 22 pin shapes on M5
   FAIL  mutants      0 of 2 items passed, 1635 s
           fail all: 66.667 % (at least 85), 20 of 30 caught (2 others proved equivalent)
           fail control: 30 % (at least 70), 6 of 20 caught (3 others proved equivalent)
   SIGNOFF FAIL hpm_slice (not signed off): 25 passed; failed: mutants; open: ir

The drop sat at the register files and the cells beside them: over a register file 8.36 um wide the
M5 straps, 5.4 um apart, crossed its M4 supply pins only once or twice per rail. With the straps 2.7 um
apart the same check alone (``--only ir`` on the next layout, 15:28) gave 0.54% on VDD and 0.50% on
VSS over 43 pin shapes each. The surviving mutants lie in the issue stage's oldest-first selection, the
lane pair clash, the banks' clearing sweep and the status read; they want better testbench checks.

Slice (16:17, commit e20a226, M5 straps 2.7 um apart, budgets from flat timing)
-------------------------------------------------------------------------------

The verdict is OPEN: 26 checks pass and the mutant bars, listed in ``signoff/pending`` with the
figures of the run before, are the only open item. Setup +23.9 ps (SS), hold +9.6 ps (FF), static IR
drop 0.538% (3.76 mV) against 0.75%, power 271.6 mW. The 24 surviving mutants are those of the run
at 14:54, since the testbench did not change between the runs.

::

   PASS  electrical   13 of 13 items passed, 347 s
   PASS  slack        36 of 36 items passed, 354 s
   PASS  bench        12 of 12 items passed, 562 s
   PASS  power        3 of 3 items passed, 1538 s
   PASS  ir           2 of 2 items passed, 1647 s
           note: static, with ideal supplies: VDD over its 43 pin shapes on M5; VSS over its 43 pin shapes on M5
   OPEN  mutants      0 of 2 items passed, 1815 s
           fail all: 66.667 % (at least 85), 20 of 30 caught (2 others proved equivalent)
           fail control: 30 % (at least 70), 6 of 20 caught (3 others proved equivalent)
   SIGNOFF OPEN hpm_slice (not signed off): 26 passed; open: mutants

Copy engine (16:51, commit 04cba99, eight read-return clock gates)
------------------------------------------------------------------

The verdict is FAIL on setup alone: 35 of 14,982 endpoints miss by up to 4.4 ps, on the write-record
and read-return inputs, where the flow's own extracted timing had +0.4 ps. Every other check passes:
electrical (the slew of the run of 13:15 is within its limit now), IR drop 0.683% against 0.75%,
hold +8.6 ps, power 79.2 mW, mutants, coverage, DRC and LVS. A run started at 15:57 on the layout
before was stopped after its slack check missed by 0.7 ps, so that the fix could go in first.

::

   PASS  electrical   13 of 13 items passed, 242 s
   FAIL  slack        35 of 36 items passed, 244 s
           fail setup/func/SS: -0.004382 ns (at least 0), snp_page[36] to u_snoop.record_page[36]$_DFF_P_/D; 35 of 14982 endpoints miss, by 0.0391 ns in all
   PASS  ir           2 of 2 items passed, 889 s
   PASS  mutants      2 of 2 items passed, 1087 s
   SIGNOFF FAIL hpm_copy (not signed off): 26 passed; failed: slack

Top (17:56, commit 30da54e)
---------------------------

The first whole run of the top that ran to its end. The verdict is FAIL on two items that the
pending list did not yet name, and both are now in it: the IR drop and the port skew. DRC passes
(the V6 spacing of the run of 12:16 is gone), as do LVS, electrical (every port now meets a buffer
of the top's own), crossings, the testbench with coverage and mutants, and hold at every mode and
corner (+10.6 ps). Setup misses by 27.7 ps at 362 of 16,074 endpoints, on the register port's and
the links' pin registers and the copy engine's near-write and far-read inputs.

The IR drop of 36.2% comes from the command's model of the partitions: it now takes each
partition's power from the partition's own run and feeds all of it into the top's grid at one node in
the partition's middle. A slice draws its 271.6 mW over 43 M5 pin shapes under the top's M6 straps, so
the figure is not the drop at the partitions' pins. The item stands in the pending list as a fault of
the command; ``make ir-sum`` reports the same node and exits incomplete.

::

   PASS  electrical   13 of 13 items passed, 126 s
   OPEN  slack        35 of 36 items passed, 131 s
           fail setup/func/SS: -0.027732 ns (at least 0), w_reg_wdata[8] to u_west.edge_wdata[8]$_DFF_P_/D; 362 of 16074 endpoints miss, by 2.111 ns in all
   PASS  crossings    4 of 4 items passed, 182 s
   PASS  coverage     3 of 3 items passed, 500 s
   PASS  lvs          7 of 7 items passed, 759 s
   FAIL  ir           0 of 2 items passed, 831 s
           fail drop/VDD: 36.172 % (at most 2.25), 253 mV at u_slice3 (587.028, 107.46)
           fail drop/VSS: 33.943 % (at most 2.25), 238 mV at u_slice3 (587.22, 107.464)
   FAIL  clocks       9 of 10 items passed, 987 s
           fail port_skew/func/SS/clk: 0.050336 ns (at most 0.04165), g_ingress[3].u_ingress.record_a[14]$_DFF_P_/CLK at 0.7243, mean 0.674; 236 of 482 port registers over
   PASS  mutants      2 of 2 items passed, 2010 s
   PASS  drc          3 of 3 items passed, 2501 s
   OPEN  levels       0 of 2 items passed, 0 s
   SIGNOFF FAIL hpm_top (not signed off): 25 passed; failed: ir, clocks; open: slack, levels

Slice (18:40, commit d967550, the testbench's new checks)
---------------------------------------------------------

SIGNOFF PASS. The layout is that of the run of 16:17; the testbench's new exact checks now catch the
mutants (the bars met, two survivors left, each explained in the README). IR drop 0.538%, setup
+23.9 ps, hold +9.6 ps.

::

   PASS  slack        36 of 36 items passed, 304 s
   PASS  power        3 of 3 items passed, 928 s
   PASS  ir           2 of 2 items passed, 1033 s
   PASS  drc          3 of 3 items passed, 1088 s
   PASS  mutants      2 of 2 items passed, 1253 s
           note: survivor 24 (all): rtl/slice/hpm_slice.sv:403: rd_addr_q[2] inverted in '4'd8: status = {24'd0, threshold};'
           note: survivor 98 (control): rtl/slice/hpm_slice_bank.sv:63: '~clearing' stuck at 1 in 'epoch_clear & ~clearing'
   SIGNOFF PASS hpm_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

After the runs: a trial of lower copy budgets
---------------------------------------------

To close the copy engine's 4.4 ps, its far-read inputs were given 570 ps and its write records 530
ps (the top's side of the records in flat timing is 510 ps). The flow then missed by 6.2 ps at the
enable of the far-read skid buffer's clock gate, which the request's ready drives from its pin, so the
trial was not kept: the constraints stay as at commit 04cba99, whose layout the whole run judged.
That gate and the read return's gates sit early in the engine's clock tree, which costs every input
that enables them about 150 ps; a register stage at these pins, or gates fed later in the tree, is the
likely cure, and would be an RTL change after the freeze with this record as its reason.
