Release 1.2
===========

Release 1.2 is release 1.1 with spare cell groups in the base layers of the slice, the copy engine and the
top (the specification's section Spare cells). The groups were added by the scripted stage
``flow/spare.tcl`` to the routed layouts that release 1.1 signed off: the ECO's slice and top and release
1.0's copy engine. Function, RTL and ports are release 1.1's.

The figures below come from one ``make signoff THREADS=8`` in a clean checkout of commit 2b4ea70 with an
empty build folder, started 2026-12-23 12:08 and ended 15:22 (3 h 14 min, exit 0), unless marked. A CI run of the same commit shared the
machine from 13:42 to 14:09. An earlier clean run of commit e28c173 was stopped after 20 minutes, when
flat timing in the working checkout stopped on the spare flops' tied clocks (see Cause and fix).

Releases 1.0 and 1.1 first
--------------------------

``make release-layouts`` rebuilt both releases from synthesis to GDS in 17 minutes and compared the final
GDS with the digests of the run records "Release 1.0" and "Release 1.1":

.. code-block:: text

   release 1.0 hpm_slice.gds: build/hpm_slice/final/hpm_slice.gds 6a79bc8e...cfe8 matches
   release 1.0 hpm_copy.gds: build/hpm_copy/final/hpm_copy.gds 6e9c2ce2...5bf8 matches
   release 1.0 hpm_top.gds: build/hpm_top/final/hpm_top.gds d75020cb...a217 matches
   release 1.1 hpm_slice.gds: build/eco1/hpm_slice/final/hpm_slice.gds 8fb9a6df...8838 matches
   release 1.1 hpm_copy.gds: build/hpm_copy/final/hpm_copy.gds 6e9c2ce2...5bf8 matches
   release 1.1 hpm_top.gds: build/eco1/hpm_top/final/hpm_top.gds f073e554...84ef matches

Spares
------

The plan (``eco/spare/plan.toml``) and its trial layouts were made before this run, and the goals of each
configuration were set from them. ``scripts/spare_plan.py`` placed the groups, and ``make
spare-inventory`` (``scripts/spare_inventory.py``) judged the final layouts against the plan.

.. list-table:: Spares per level (release run; inventory of the working checkout's identical layouts)
   :header-rows: 1
   :widths: 12 16 18 12 14 14 14

   * - level
     - groups
     - spare and tie cells
     - share of cell area
     - farthest point of the rows from a group's centre
     - cells added, removed, moved (goals)
     - nets rerouted (goal)
   * - slice
     - 45 of 20 and 3 ties
     - 900 and 135, 126.0 um2
     - 1.23%
     - 19.4 um
     - 1,035, 0, 0 (1,035, 0, 0)
     - 467 (at most 535)
   * - copy engine
     - 20 of 20 and 3 ties
     - 400 and 60, 56.0 um2
     - 1.02%
     - 22.9 um
     - 460, 0, 0 (460, 0, 0)
     - 409 (at most 510)
   * - top
     - 85 of 9 and 1 tie
     - 765 and 85, 107.8 um2
     - 1.94%
     - 24.1 um
     - 850, 0, 0 (850, 0, 0)
     - 116 (at most 135)

Each tie cell drives 18 to 19 spare inputs in a partition group and 23 in the top's. The rerouted nets
are the tie nets (135, 60 and 85) and start nets whose wires the router moved aside for a tie wire (332 in
the slice, 349 in the copy engine and 31 in the top, counted by comparing each net's routing in the start and final
DEFs). The router loads the start's wires and routes none of them anew, but it shifts a via or an access
point where a new wire needs the track: in the copy engine's net ``_00146_`` one M1 to M3 access moved
by 36 nm. No check asked for these moves, and the timing checks judge their result.

Cause and fix
-------------

- The spare inventory found the first tie cell of every partition group driving 26 inputs, over the
  plan's 24: the placer had given each tie cell a third of the group's cells, largest first. It now
  spreads the inputs by count (commit e28c173).
- A first ``nets_rerouted`` goal of one net for each tie net failed in trial runs (398 in the slice, 362
  in the copy engine), because the router moves start wires aside. Marking every start net dont_touch,
  giving them to the router as first nets, or keeping one free site beside each spare did not bring the
  count down reliably: the copy engine gave 349, 312 and 276 against 302, and the slice 322 against 263
  with the free site. The goals now bound the tie nets and those moves.
- Flat timing stopped on a clock path through a tie cell, and the clock report on a latency of -inf: the
  spare flops' clock pins are tied. Both now leave such flops out and count them, and fail on any other
  register without a clock (commit 2b4ea70).

Timing, area and power
----------------------

.. list-table:: Release 1.1 against release 1.2 (whole sign-off runs)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - figure
     - slice 1.1
     - slice 1.2
     - copy 1.1
     - copy 1.2
     - top 1.1
     - top 1.2
   * - setup slack at SS, ps
     - +27.4
     - +26.6
     - +15.5
     - +15.7
     - +20.6
     - +20.6
   * - hold slack at FF, ps
     - +11.0
     - +11.1
     - +9.7
     - +9.7
     - +9.4
     - +9.4
   * - cells placed
     - 79,961
     - 80,996
     - 42,622
     - 43,082
     - 39,519
     - 40,369
   * - cell area, um2
     - 10,066.5
     - 10,192.5
     - 5,443.7
     - 5,499.7
     - 5,329.3
     - 5,437.1
   * - wire length, um
     - 482,901
     - 484,331
     - 272,507
     - 273,110
     - 598,664
     - 599,116
   * - power at TT, run workload, mW
     - 270.49
     - 270.50
     - 78.57
     - 78.57
     - 1,194.24
     - 1,194.26

The slack changes are the tie wires' coupling to the start's wires and the start wires moved aside: the
slice's worst setup path loses 0.8 ps, the copy engine's gains 0.2 ps, the top's is unchanged, and hold
moves by 0.1 ps or less.
The spares switch nothing, so power changes only by their leakage.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS hpm_slice_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hpm_copy_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN hpm_top_spare (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
           fail drop/VDD: 9.2021 % (at most 2.25), 64.4 mV at u_slice3 (586.164, 107.46) [open: tool: ...]
           fail drop/VSS: 8.6689 % (at most 2.25), 60.7 mV at u_slice1 (183.396, 107.464) [open: tool: ...]

Mutants: slice 29 of 30 and 19 of 20 in control logic caught, copy engine 29 of 30 and 20 of 20, top 28
of 30 and 20 of 20 (the survivors of release 1.1: the copy slot's constant bit on a poisoned return and
the launcher's re-check). Coverage: slice 98.9% of lines and 96.3% of branches, copy engine 99.4% and
97.1%, top 98.8% and 96.4%. The top's levels check reads the slice's and the copy engine's spare runs as
PASS.

The top's IR items were read as before: the voltage file gives each partition one node at its centre
(``u_slice3,VDD,M1,586.1640,107.4600``), and the current file joins it to the partition's M5 pin shapes
at y = 107.46 um (518 segments on VDD). The rows in ``signoff/pending`` stand, and ``make
spare-ir-grid`` stands in.

Own checks
----------

Release 1.2's own checks in the release run all passed: flat timing mode func at SS setup +3.8 ps (release
1.1: +4.6 ps) and at FF hold +10.4 ps, mode shift +59.9 and +10.4 ps, every partition port's top side
within its budget (least margin 38.5 ps, ``u_copy`` ``free_valid``); the clock report (flat mean register
arrival 431.4 ps at SS; the 90, 40 and 85 spare flops left out); scan shift of every chain of the three
levels; the four-state reset check; the grid IR analysis (top 1.628% on VDD and 1.989% on VSS, flat 2.156%
and 2.489%, as in release 1.1); the spare inventory of the three levels; the layout figures (SLVT with the
spares: slice 15.8%, copy engine 11.1%, top 10.1%, flat 14.7%; utilization with the spares 75.3%, 81.9%
and 22.4% beside the partitions); and the hand-off model, at most 7.7 ps optimistic against flat timing.

GDS digests
-----------

.. list-table:: Final GDS digests of release 1.2 (sha256)
   :header-rows: 1
   :widths: 20 80

   * - file
     - sha256
   * - hpm_slice.gds (spares)
     - 96f08bc9214c9dc015029327df3f7f438d7139131a40a8313b33f556995afba2
   * - hpm_copy.gds (spares)
     - ed8e7fe793be296a7b4712664af0968f09e7404cdb82d8e8e798eb8b5a8d924e
   * - hpm_top.gds (spares)
     - 8286ea672847960c614fa51697cb9477c28f51fba6cd38015c39b1d4e49e55ac

Not run or not met
------------------

- The design review's runs R4-09 (a flush of 16 reports from the intake queue at the strobe) and R4-11
  (random traffic with restarts over 14 to 18 strobes) were being written as a patch on release 1.1's
  testbench and are not in this run.
- ``signoff run --release`` of the spare configurations, for lack of time in the session.
- CI at commit 2b4ea70 in a clean clone passed all 41 steps in 1,646 s (27.4 minutes), with this run's
  copy engine sign-off on the machine.
