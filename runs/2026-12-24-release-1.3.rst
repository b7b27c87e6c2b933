Release 1.3
===========

Release 1.3 mends four faults of release 1.2 (design review R5-01 to R5-04): the valid, request,
acknowledge and credit outputs fell asynchronously with ``rst_n``, ``STATUS`` bit 27 read the drain window
as open after it had closed, flat timing in mode ``func`` never failed on its own slack, and the memories
were timed at SS and FF with a 10% derate that was not derived. The RTL and testbench changes are patches
in ``eco/release13/`` on release 1.1's sources and release 1.2's testbench. With the derived memory
derates release 1.2's routed slice missed setup, so every level was laid out anew from synthesis, and
release 1.2's spare stage then added the spare groups to each routed level.

The figures below come from the release run, unless marked: in a clean checkout with an empty build
folder, ``make spare-layout THREADS=8`` of commit 8758264 made every layout (2026-12-24, 05:50 to 06:11),
and ``make signoff THREADS=8`` then ran the three whole sign-off runs and the project's checks on them,
started at commit 1f4d803 at 06:49 and advanced to commit d7651ff before the copy engine's targets ran
(slice and copy engine SIGNOFF PASS, 07:32). The top's sign-off then found its scan enable tree over the
slew limit; commit cd72a89 lets the top's routed repair see ``scan_en`` switch, ``make spare-hpm_top`` laid
the top out again (07:46 to 07:53), and the second half of ``make signoff`` (the top's whole run and every
own check) ran at that commit from 07:54 to 08:35. The commits after 8758264 change no input of the slice's
or the copy engine's stages, so every layout is that of commit cd72a89. CI of commit cd72a89 in a clean
clone, sharing the machine with the top's sign-off, gave 30 steps passed and 1 failed (flat-timing, the
budget below) in 2,374 s.

Before and after
----------------

.. list-table:: The four faults, on release 1.2 and on release 1.3
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - release 1.2
     - release 1.3
   * - testbench run ``reset_status`` (three resets entered between clock edges with outputs up, then
       the drain window case)
     - fails: each of the five outputs falls with the pin (``n_rd_ret_credit went to 0 at 14.585 ns,
       0.824 ns after the last rising edge of clk``), and ``STATUS`` reads 0x08000000 after the window
       closed
     - passes, with the eleven earlier runs
   * - ``make test-checks``, flat-timing cases (func setup -12 ps and hold -9 ps at SS, hold -25 ps at
       FF, each figure alone, a missing figure)
     - the scripts of release 1.2 pass each bad case
     - each bad case fails
   * - ``make memory-derate``
     - fails: 1.10 and 0.90 on delays and no check derates in every constraint file
     - passes
   * - the slice's setup at SS with the derived derates (sign-off slack check)
     - -20.0 ps on release 1.2's layout; the copy engine's +15.7 ps
     - +54.4 ps; the copy engine's +12.2 ps

Cause and fix
-------------

- The five outputs were ANDed with the raw pin, and their path from ``rst_n`` was bounded by a
  one-period maximum delay with no hold check, so a fall of the pin near a clock edge reached a receiver
  inside its setup window. Each output is now ANDed with a reset register behind the synchronizer, one for
  each port edge, and the ``rst_n`` exception covers only its path into the synchronizer. In a gate-level
  run from an unknown start state the outputs now show that state until edge 3 of the power-up reset:
  the first release run's slice gate simulation failed every run on a commit request in cycle 0, so the
  testbench's memory model now ignores the commit port while ``rst_n`` is low, as it does the others.
- ``STATUS`` bit 27 compared the top's count with the current ``DRAIN_CYCLES``. A closed flag beside the
  count now holds the bit at 0 from the close until the next reset.
- ``scripts/flat_budgets.py`` compared only the partition ports' slack and margin with 0. It and
  ``scripts/flat_slack.py`` now fail on negative setup at SS or hold at SS or FF.
- The memory derates are derived from the kit's flops' clock-to-output scaling over 6,762 table points:
  1.69 late and 0.63 early on delays, 1.69 on setup checks. A first set gave the hold checks the FF
  bound of 0.89, and sign-off's constraint check refused it (``the derate helps, by 11%``), so the hold
  checks keep the view's 50 ps (1.00) and flat timing applies the SS bound (1.69) at SS.
- The first layouts of the new run showed three faults of the flow, each mended before this run. The
  copy engine's flow read -3.2 ps on its far read request outputs where sign-off read +21.1 ps, because
  the constraints' helper picks the port budgets' reference register apart from sign-off's in the layout
  tool; the layout gate takes a key of the project's own for such a row, and the layouts made with the
  final constraints met their own timing. The spare plan failed on a slice grid point with no room; a
  point without room now only counts through the reach. The slice's sign-off found 43 pins over the slew
  limit (0.390 ns at SS against 0.32 ns) on the scan enable's tree, which the flow, with ``scan_en`` held
  in both modes, never timed: slews are now repaired to 90% of the limit on the slice, as on the other
  levels, and its routed repair sees ``scan_en`` switch.

Timing, area and power
----------------------

.. list-table:: Release 1.2 against release 1.3 (whole sign-off runs; paths through memories are estimates)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - figure
     - slice 1.2
     - slice 1.3
     - copy 1.2
     - copy 1.3
     - top 1.2
     - top 1.3
   * - setup slack at SS, ps
     - +26.6
     - +54.4
     - +15.7
     - +12.2
     - +20.6
     - +2.1
   * - hold slack at FF, ps
     - +11.1
     - +8.1
     - +9.7
     - +10.3
     - +9.4
     - +12.0
   * - cells placed
     - 80,996
     - 80,800
     - 43,082
     - 43,519
     - 40,369
     - 41,751
   * - wire length, um
     - 484,331
     - 487,173
     - 273,110
     - 275,935
     - 599,116
     - 605,658
   * - power at TT, run workload, mW
     - 270.50
     - 270.06
     - 78.57
     - 78.71
     - 1,194.26
     - 1,193.09

Release 1.2's figures are timed with the 10% derate; with the derived derates its slice reads -20.0 ps
of setup and its copy engine +15.7 ps (slack runs of release 1.2's layouts under release 1.3's
constraints).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS hpm_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hpm_copy: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN hpm_top (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
           fail drop/VDD: 9.2704 % (at most 2.25), 64.9 mV at u_slice3 (588.324, 107.46) [open: tool: ...]
           fail drop/VSS: 8.8081 % (at most 2.25), 61.7 mV at u_slice3 (588.516, 107.464) [open: tool: ...]

Mutants: slice 29 of 30 and 20 of 20 in control logic caught (survivor: the status word of read select
8), copy engine 29 of 30 and 20 of 20 (a free-frame bit), top 28 of 30 and 19 of 20 (the pending-map bit
and the idle slot's pass count, both proved by ``make mutant-proofs``, and the launcher's re-check).
Coverage: slice 98.9% of lines and 96.3% of branches, copy engine 99.4% and 97.1%, top 98.8% and 96.4%.
The top's IR items read as in every release: one node at each partition's centre joined to its M5 pin
shapes along one line; the rows in ``signoff/pending`` stand and ``make spare-ir-grid`` stands in.

Own checks
----------

Every own check passed but one: flat timing meets every slack target (mode func at SS setup +4.0 ps on
``scan_out[44]``, hold +27.6 ps, at FF hold +10.2 ps; mode shift +791.8, +27.6 and +10.2 ps), but the
budget check fails on the copy engine's ``free_valid``, whose top side is 589.8 ps against 585 ps while
its boundary path meets with +101.5 ps:

.. code-block:: text

   flat_budgets.py: hpm_copy output free_valid: margin -4.8 ps, flat slack 101.5 ps
   make[1]: *** [eco/spare/layout.mk:110: spare-flat-timing] Error 1

A budget of 620 ps was tried: the copy engine laid out against it missed sign-off's setup by 1.1 ps
(``rd_ret_data[93]``), so it was withdrawn and the miss stands in ``signoff/pending``. The others passed:
the memory derate check; scan shift of every chain; the four-state reset check; the clock report (flat
mean register arrival 433.7 ps at SS); the grid IR analysis (top 1.623% on VDD and 2.174% on VSS, flat
2.165% and 2.684%); the spare inventory (farthest points 17.3, 21.8 and 24.1 um); the layout figures (SLVT
with the spares 16.7%, 13.5%, 9.4%, flat 15.6%); and the hand-off model, at most 7.5 ps optimistic.

GDS digests
-----------

.. list-table:: Final GDS digests of release 1.3 (sha256)
   :header-rows: 1
   :widths: 20 80

   * - file
     - sha256
   * - hpm_slice.gds (spares)
     - 4967aa18e3804e764124b64ad9405180ce7aedf7dc689cf971711305b44c6001
   * - hpm_copy.gds (spares)
     - 78d77f0b972e08634852f79f070b69cdfff0a8c3868ab0e2802411eabe051c9b
   * - hpm_top.gds (spares)
     - e4829e41894ec7610f68b21e172697284e9a44ac95450b1a3a40b899af8cd3a1

doc/images/hpm_*_release13.png are the final GDS of each level, drawn by flow/gds_picture.py, and
hpm_*_release13_map.png their placements with the spare cells marked, drawn by flow/picture.py. The
slice's and the copy engine's come from this run, and the top's from the second release run (run record
"Release 1.3, second release run"), whose top replaces this one.

Not run
-------

``signoff run --release`` of the three configurations. One uninterrupted ``make signoff`` from an empty
build at a single commit: the run above was made in three parts in one checkout, as described at the top.
A CI run of the final commit.
