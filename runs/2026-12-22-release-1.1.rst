Release 1.1
===========

Release 1.1 is release 1.0 with one functional ECO: a report keeps the epoch of its crossing (design review
R2-03 and R4). The change is the patch set in ``eco/eco1/``, made on release 1.0's routed slice and top by
the scripted stage ``flow/eco1.tcl``. The copy engine, the ports and the outline are release 1.0's.

Every figure below comes from one ``make signoff THREADS=8`` in a clean checkout of commit 9d0e7d5
with an empty build folder, started 2026-12-23 02:10 and ended 06:40 (4 h 30 min, 6.3 cores on average,
12.2 GB at most), unless marked. It rebuilt release 1.0 from synthesis to GDS, ran the whole sign-off of its three levels and its own checks,
then made the ECO of the slice and the top, ran their whole sign-off runs with ``--record`` and the
project's checks on them, and built the hand-off views of release 1.1. The slice ECO's ``signoff run
--release`` shared the machine for its first 40 minutes, and a CI run for the 37 minutes after. The
hand-off comparison of release 1.1 comes from the working checkout's run on the same ECO layouts (the same GDS
digests).

An earlier clean ``make signoff`` (2026-12-22 20:35 to 2026-12-23 01:12, 4 h 37 min, with CI runs and
duplicate runs on the machine), whose checkout was moved from commit 251f85d to 32270a7 while release
1.0's part ran, gave the same final GDS digests at every level and the same verdicts and figures. The
commits after 9d0e7d5 add the mutant proofs, CI's lanes, documents and records; none of them changes an
input of a layout stage or of a sign-off run.

Release 1.0 first
-----------------

The final GDS of release 1.0 came out byte-identical to the release's, with the digests of the run record
"Release 1.0", and its three whole sign-off runs gave the release's verdicts and left runs/signoff.csv
unchanged. Flat timing (+10.8 ps at SS, +10.4 ps hold at FF), the budgets (least margin 38.5 ps) and the
grid IR analysis (top 1.63% and 1.99%, flat 2.16% and 2.49%) came out as in that record.

.. code-block:: text

   SIGNOFF PASS hpm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hpm_copy: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN hpm_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

ECO size
--------

The goals were set from the patched RTL's synthesis before the layout run: at most four cells added for
each cell of synthesized growth (the cell and up to three repair buffers), as many removed as the growth,
no start cell moved, and eight rerouted nets for each cell of growth. The netlist update counts the cells
of the patched netlist that the routed database did not hold, and the cells it no longer holds; the layout
figures are those of the sign-off command's frozen check against release 1.0's routed layout.

.. list-table:: ECO size per level
   :header-rows: 1
   :widths: 12 22 16 14 22 14

   * - level
     - synthesis, release 1.0 to 1.1
     - registers
     - netlist update
     - layout: cells added, removed, moved; nets rerouted
     - goals
   * - slice
     - 66,823 to 66,971 cells (+148)
     - 12,752 to 12,753
     - 30 in, 9 out
     - 79, 9, 0; 164
     - 592, 148, 0; 1,184
   * - top
     - 27,879 to 28,077 cells (+198)
     - 7,172 to 7,212
     - 322 in, 28 out
     - 550, 28, 0; 775
     - 792, 198, 0; 1,584

The ``[frozen]`` tables keep ports, pins, pin order, outline, clock tree and placement. Their except lists
name the start cells that the netlist update replaced (9 in the slice, 28 in the top) and the patch's new
registers (1 and 40); the new gates and the repair's buffers are not changes of the start's placement.

Cause and fix
-------------

Two faults of the ECO stage were found on the way to this run, each by a check:

- A gate of the patched netlist can take the name of a start gate that it replaces. The netlist update
  created it anew and unlocked, and the placer moved six such gates of the top's intake by up to 35 um, so
  the frozen check failed on placement. The stage now renames such a gate and places it as new (commit
  82e99d8), and the start gate counts as removed.
- The intake's new gates were joined to the strobe's net that also leads to the slices, and the repair
  buffered that net. The slices' ``cfg_epoch`` then arrived 46 ps later than in the release, 7.5 ps over
  the slice's input budget, and flat timing's budget check failed in CI. The stage now hangs the new loads
  of each start net behind a buffer of its own and lets the repairs buffer only new nets (commit 32270a7).
  The top side of ``cfg_epoch`` is 365.2 ps against its budget of 485 ps, and the top's ECO shrank from
  766 to 550 added cells and from 1,499 to 775 rerouted nets.

Timing, area and power
----------------------

.. list-table:: Release 1.0 against release 1.1 (whole sign-off runs)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - slice 1.0
     - slice 1.1
     - top 1.0
     - top 1.1
   * - setup slack at SS, ps
     - +49.7
     - +27.4
     - +20.8
     - +20.6
   * - hold slack at FF, ps
     - +11.0
     - +11.0
     - +9.5
     - +9.4
   * - logic cells at synthesis (sign-off count)
     - 66,746
     - 66,868
     - 27,862
     - 28,060
   * - cells placed in the final layout
     - 79,891
     - 79,961
     - 38,997
     - 39,519
   * - cell area, um2
     - 10,061.1
     - 10,066.5
     - 5,277.0
     - 5,329.3
   * - wire length, um
     - 482,375
     - 482,901
     - 589,433
     - 598,664
   * - power at TT, run workload, mW
     - 270.5
     - 270.5
     - 1,194.1
     - 1,194.2
   * - IR drop, sign-off command (VDD, VSS)
     - 0.528%, 0.500%
     - 0.528%, 0.500%
     - 9.20%, 8.67% (open, tool)
     - 9.20%, 8.67% (open, tool)

Flat timing of release 1.1 (``make eco1-flat-timing``): mode func at SS setup +4.6 ps (a slice's ``count_queue[10]``, against
+10.8 ps in release 1.0), at FF hold +10.4 ps; mode shift +59.9 ps and +10.4 ps; every partition port's
top side within its budget, least margin 38.6 ps (``u_copy`` ``free_valid``), and ``cfg_epoch`` at 365.2
ps against 485. The clock report gives a flat mean register arrival of 431.3 ps at SS (431.2 in release
1.0), and the clock gates' registers from 17.7 ps early to 32.5 ps late against the free-running ones.
The scan shift passes on every chain (8 + 8 + 48 chains, the longest 1,595 flops, the slice's new
register stitched beside its anchor), and the four-state reset check passes on the patched RTL. The
hand-off model of release 1.1 is at most 7.7 ps optimistic against flat timing at any port (tolerance 10
ps), as in release 1.0.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS hpm_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN hpm_top_eco1 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   OPEN  ir           0 of 2 items passed, 2015 s
           fail drop/VDD: 9.202 % (at most 2.25), 64.4 mV at u_slice3 (586.164, 107.46) [open: tool: ...]
           fail drop/VSS: 8.6687 % (at most 2.25), 60.7 mV at u_slice1 (183.396, 107.464) [open: tool: ...]
   PASS  frozen       7 of 7 items passed, 398 s
           note: clock_tree: frozen.except allows 40 changes
           note: placement: frozen.except allows 28 changes

The top's whole run checks the slice's ECO run as its partition (levels), and its mutants leave 2 of 30
(the launcher's re-check and a constant bit of a copy slot's poison branch, both outside the ECO's
logic). The slice's leave the status word of read select 8 and, in control logic, a bank's flag enable
held at 1. ``make mutant-proofs`` (after this run, in the working checkout) proves by k-induction that
no output shows the copy slot's bit or the bank's enable.

The slice's ECO configuration was also run with ``--release`` in the working checkout at commit
9d0e7d5, on the layout with this record's digests (2026-12-23 02:09 to 02:50):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 497 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hpm_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults Coverage reads 98.8% of lines and 96.4% of branches.

The top's IR items
------------------

The command's IR result on the top's ECO layout is read as on release 1.0's. Its voltage file gives
each partition's supply terminal as one node at the instance's centre (``u_slice3,VDD,M1,586.1640,107.4600``),
and its current file joins that node to the partition's M5 pin shapes at y = 107.46 um (518 such
segments on VDD; 6.0 mA and 2.8 mA each way on u_slice3's shape at x = 586.135 um). It reads 9.202% (64.4
mV) on VDD at u_slice3 and 8.669% (60.7 mV) on VSS at u_slice1, as in release 1.0, so the pending rows
stay. The grid analysis of release 1.1 (``make eco1-ir-grid``), with each partition's current over its own
pins, reads 1.628% (VDD) and 1.989% (VSS) at the top and 2.156% and 2.489% flat, against 2.25% and 3%,
the same as release 1.0's to the third decimal, with the top drawing 1,194.2 mW.
The command's IR check was run again on the top's ECO layout on 2026-12-23 (``signoff run
signoff/hpm_top_eco1.toml --only ir``, version 1.6d, working checkout): 9.202% on VDD and 8.6687% on
VSS at the same nodes, so the command still lumps each partition's current the same way.

GDS digests
-----------

.. list-table:: Final GDS digests of release 1.1 (sha256)
   :header-rows: 1
   :widths: 20 80

   * - file
     - sha256
   * - hpm_slice.gds (ECO)
     - 8fb9a6df2f3b046703f86b78253e8a031eaae0804af64a52c5f0ec84f2608838
   * - hpm_copy.gds (release 1.0's)
     - 6e9c2ce2229f7acc7cfd5ca8aebd4d1e4d525d516a5e2f123eea3f4b1c705bf8
   * - hpm_top.gds (ECO)
     - f073e5547e24c41eaf170f2a827a79eeb437e2ee42b2fe2510d38dc3d5eb84ef

Pictures
--------

doc/images/hpm_slice_eco1.png and hpm_top_eco1.png are the final GDS of the slice and the top of release
1.1, drawn by flow/gds_picture.py with M1 to M7 and the outlines, as those of release 1.0.

Not run or not met
------------------

- ``signoff run --release`` of the top's ECO configuration, which cannot pass while its IR items are
  open.
- ``make layout-figures`` on the ECO layouts: it reads the placed databases, and the ECO keeps the
  release's placement, so the SLVT share and utilization figures of release 1.1 are not measured.
- Gate-level simulation of the patched netlists outside the sign-off command's own gatesim check.
- The hand-off model comparison (``make eco1-handoff-compare``) ran in the working checkout on the same
  ECO layouts (identical GDS digests), not in this run, which ends with ``make eco1-handoff``.
- The review's random traffic across strobes and its intake flush of 16 reports are not in the
  project's testbench (design review R4-09 and R4-11).
- CI (met): the CI of the landing of commit 9d0e7d5 passed in 1,802 s (30.0 minutes), just over the 30-minute
  aim, with the hand-off comparison last in the layout lane, its longest path. Commit 0ac817b runs the
  comparison in a lane of its own; CI at commit 0c48a2e in a clean clone then passed all 36 steps in
  2,245 s, but a make signoff of 8 threads shared the machine, so that time says nothing about the aim.
  CI at commit 2de7f31, with the mutant proofs as a 37th step (229 s in the lane of release 1.1's
  testbench checks), passed all 37 steps in 1,954 s (32.6 minutes) on a free machine, over the aim, with
  the layout lane still its longest path (the checks before routing took 384 s of it). Commit 731dc11
  runs those checks in a lane of their own, and CI at that commit in a clean clone on a free machine
  passed all 37 steps in 1,561 s (26.0 minutes), within the aim.
