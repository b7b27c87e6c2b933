Whole sign-off runs of 2026-12-21, second series
================================================

The runs of this series take the sources of one commit from a clean worktree, so that edits made
while a run goes on cannot reach it, and read the layout from the shared build folder. Eight cores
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
