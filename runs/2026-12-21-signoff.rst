Whole sign-off runs of 2026-12-21
=================================

Each level was run whole, one at a time, with eight cores. The lines below are excerpts of the
command's own summary; the open items stand in ``signoff/pending`` with their figures.

Copy engine (13:15, final layout of the 8-thread build)
-------------------------------------------------------

The verdict is FAIL only on the record check, which had no row in ``runs/signoff.csv`` before this run
wrote it; with that row the same results are OPEN. Slack passes at every mode and corner (setup
+25.7 ps, hold +9.5 ps), and so do the testbench, coverage, mutants, gate-level runs, power, DRC and
LVS. The IR drop and the slew at 14 pins are open.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 21 s
   PASS  grid         7 of 7 items passed, 25 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    6 of 6 items passed, 48 s
   PASS  design       14 of 14 items passed, 53 s
   PASS  lvs          7 of 7 items passed, 127 s
   PASS  macros       7 of 7 items passed, 166 s
   PASS  crossings    2 of 2 items passed, 373 s
   PASS  parasitics   3 of 3 items passed, 513 s
   OPEN  electrical   11 of 13 items passed, 514 s
   PASS  slack        36 of 36 items passed, 516 s
   PASS  corners      11 of 11 items passed, 517 s
   PASS  equiv        6 of 6 items passed, 578 s
   PASS  rtl          6 of 6 items passed, 626 s
   PASS  routing      6 of 6 items passed, 662 s
   PASS  power        3 of 3 items passed, 806 s
   PASS  bench        12 of 12 items passed, 835 s
   PASS  coverage     3 of 3 items passed, 893 s
   PASS  drc          3 of 3 items passed, 899 s
   PASS  gatesim      18 of 18 items passed, 902 s
   OPEN  ir           0 of 2 items passed, 905 s
           fail drop/VDD: 1.0934 % (at most 0.75), 7.65 mV at macro_clock_buffer_6 (26.892, 47.79) [open: 1.093% against 0.75% at macro_clock_buffer_6 (26.9, 47
           fail drop/VSS: 1.036 % (at most 0.75), 7.25 mV at macro_clock_buffer_6 (26.892, 47.52) [open: 1.036% against 0.75%, at the same place]
   PASS  mutants      2 of 2 items passed, 1248 s
   PASS  exceptions   3 of 3 items passed, 3515 s
   PASS  clocks       10 of 10 items passed, 3515 s
   PASS  constrained  19 of 19 items passed, 3516 s
   PASS  sdc          20 of 20 items passed, 3518 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL hpm_copy (not signed off): 25 passed; failed: record; open: ir, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Slice (11:19, final layout before the partition port buffers)
--------------------------------------------------------------

Twenty-one checks passed, among them slack (setup +28.0 ps, hold +1.6 ps), DRC, LVS, routing, clocks,
constraints, equivalence and crossings. The testbench-based checks (bench, coverage, mutants,
gate-level runs, power and IR) stopped because the configuration did not yet name the other
partitions' memory models, which the testbench needs; the configuration names them now, but the slice
has not been run whole again, so its power and IR drop are not measured.

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 47 s
   ERROR coverage     1 of 2 items passed, 49 s
   ERROR bench        0 of 1 items passed, 52 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  grid         7 of 7 items passed, 69 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  macros       7 of 7 items passed, 210 s
   PASS  parasitics   3 of 3 items passed, 308 s
   PASS  electrical   13 of 13 items passed, 309 s
   PASS  slack        36 of 36 items passed, 313 s
   PASS  corners      11 of 11 items passed, 314 s
   PASS  lvs          7 of 7 items passed, 344 s
   PASS  equiv        6 of 6 items passed, 372 s
   ERROR mutants      0 of 1 items passed, 390 s
   PASS  crossings    2 of 2 items passed, 401 s
   ERROR gatesim      0 of 2 items passed, 428 s
   ERROR power        0 of 1 items passed, 430 s
   ERROR ir           0 of 1 items passed, 430 s
   PASS  routing      6 of 6 items passed, 548 s
   PASS  drc          3 of 3 items passed, 777 s
   PASS  rtl          7 of 7 items passed, 822 s
   PASS  exceptions   3 of 3 items passed, 1145 s
   PASS  constrained  19 of 19 items passed, 1146 s
   PASS  clocks       10 of 10 items passed, 1146 s
   PASS  sdc          20 of 20 items passed, 1146 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL hpm_slice (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir, record; not applicable: frozen, antenna, rebuilt, l

Top (12:16, stopped at 12:37)
-----------------------------

The run was stopped once the GDS merge was found to misplace the mirrored slices 2 and 3. By then
slack (setup -101 ps at 681 endpoints, hold -24.3 ps at 14), electrical (slew 0.398 ns at 8 pins; 707
ports without a buffer of the top's own), clocks (port skew 45.3 ps against 41.65 ps) and IR (VSS
2.758%, without bump feed points) had failed, and placement, size, structure, grid, bench, rtl,
crossings, corners, power, routing, macros, sdc, constrained and exceptions had passed. LVS on the
corrected GDS passes; DRC on it fails rule V6.S.1-2-3 (105 markers over the copy engine), for which the
grid now sets the cut pitch, not yet checked by a DRC run. The top was not run whole again after the
fixes.
