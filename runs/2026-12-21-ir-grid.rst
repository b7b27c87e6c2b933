ir-grid: the top's supply grid with each partition drawing over its own pins
==============================================================================

The sign-off command's IR check of the top feeds each hardened partition's whole current (271.6 mW a
slice, 79.2 mW the copy engine, each from its own sign-off run) into one node that is joined to the middle
of every pin shape of the partition. All of a slice's 388 mA then enters the top's grid along one line
across the middle of the slice, where the slice really draws it all along its 43 M5 pin shapes under the
top's M6 straps. Its figures (36.2% VDD and 33.9% VSS at ``u_slice3``, run of 17:56) are therefore not
the design's drop, and stay in ``signoff/pending`` as faults of the command.

``scripts/ir_grid.py`` (``make ir-grid``, and the last step of ``make signoff``) builds the resistive
network of each rail from the top's final DEF, adds the partitions' and macros' pin shapes from their
LEF at their placements (N and FN), and solves it with every partition drawing its power over its pin
shapes in the proportions that its own IR analysis measured there. It writes ``build/flat/ir_grid.tsv``
and ``build/flat/ir_grid.txt`` and exits 0 on a pass, 1 on a miss, 2 on an input error, 3 when the
solution is incomplete and 4 on a fault of its own.

Inputs
------

.. list-table::
   :header-rows: 1

   * - input
     - read from
   * - wires and vias of ``VDD`` and ``VSS`` (M1 to M9)
     - special nets of ``build/hpm_top/final/hpm_top.def``, via definitions from its VIAS section
   * - feed points
     - ``[power] sources.VDD`` (848) and ``sources.VSS`` (720) of ``signoff/hpm_top.toml``, ideal supplies
   * - supply and corner
     - 0.7 V from ``build/signoff/hpm_top/ir/VDD.log`` and corner TT from the power item of the top's
       ``report.json``; every percentage below is of 0.7 V
   * - top cells
     - ``build/signoff/hpm_top/power/instances.tsv``, each cell drawing at the M1 rails of its row at
       its centre
   * - top SRAMs
     - the same file plus ``macro_mw`` of the top's limits (3.5 and 2.5 mW), drawn evenly at the vias
       that land on the macro's M4 pins
   * - partitions
     - ``power_mw`` of ``build/signoff/LEVEL/report.json``, split over the points where the partition's
       own analysis (``ir/VDD.current.csv``, ``VSS.current.csv``) fed current in at its top-layer pin
       shapes; the split sums to the partition's power within 1% or the result is incomplete
   * - partitions' own drop
     - items ``drop/VDD`` and ``drop/VSS`` of the same ``report.json``

With these the top draws 1,200.0 mW, the sign-off power run's total: 21.67 mW in its own cells, 12.71 mW
in its two SRAMs and 1,165.6 mW in the partitions.

Resistances
-----------

The platform LEF gives no ``RESISTANCE``, so the sheet resistance of each metal is the platform's RC table
(``setRC.tcl``, ohm per um) times the layer's minimum width in the technology LEF, and a via's resistance
is the table's per-cut value divided by its number of cuts. The table stops at M7, so M8 and M9 take M7's
value.

.. list-table::
   :header-rows: 1

   * - layer
     - ohm/sq
     - cut layer
     - ohm/cut
   * - M1
     - 1.268
     - V1
     - 17.2
   * - M2
     - 0.832
     - V2
     - 17.2
   * - M3
     - 0.654
     - V3
     - 17.2
   * - M4
     - 0.487
     - V4
     - 11.8
   * - M5
     - 0.463
     - V5
     - 11.8
   * - M6
     - 0.380
     - V6
     - 8.2
   * - M7
     - 0.401
     - V7
     - 8.2
   * - M8, M9
     - 0.401 (as M7)
     - V8
     - 6.3

Wires are lines along their long side with nodes wherever a via lands, a cell draws, a source feeds or a
wire of the same layer meets them. Stacked vias meet in their own enclosures. The long M1 to M2 via arrays
under the followpins are spread over the nodes of the two rails by their share of cuts. Each rail has
about 198,000 nodes and 258,000 resistors, solved directly (relative residual below 1e-12).

Figures
-------

``make ir-grid`` of 20:28, on the layout and sign-off runs of the top (17:56), slice (18:40) and copy
engine (16:51). It took 23 s, and the script exited 1.

.. list-table:: Static drop, partitions drawing over their pins (estimates)
   :header-rows: 1

   * - figure
     - VDD
     - VSS
     - limit
   * - top, worst node
     - 18.52% (129.7 mV), ``u_slice3`` pin at (638.328, 5.391)
     - 15.94% (111.6 mV), ``u_slice3`` pin at (581.820, 5.391)
     - 2.25%
   * - top, worst on its own rows (M1)
     - 7.06% (49.4 mV) at (644.760, 2.970)
     - 5.66% (39.6 mV) at (527.364, 13.500)
     -
   * - ``u_slice0`` pins + own (0.537%, 0.500%)
     - 15.88% + 0.54% = 16.42%
     - 15.75% + 0.50% = 16.25%
     - 3%
   * - ``u_slice1``
     - 15.67% + 0.54% = 16.21%
     - 15.48% + 0.50% = 15.98%
     - 3%
   * - ``u_slice2``
     - 15.34% + 0.54% = 15.88%
     - 15.39% + 0.50% = 15.89%
     - 3%
   * - ``u_slice3``
     - 18.52% + 0.54% = 19.06%
     - 15.94% + 0.50% = 16.44%
     - 3%
   * - ``u_copy`` pins + own (0.683%, 0.621%)
     - 5.71% + 0.68% = 6.40%
     - 5.87% + 0.62% = 6.49%
     - 3%

The top misses its 2.25% by 16.3 points on VDD (113.9 mV over the 15.75 mV limit) and by 13.7 points on
VSS, and every flat figure misses 3%. The worst nodes are at the south ends of the slices' pin shapes.
The steps of the worst VDD path, at the east edge of ``u_slice3``, are:

.. list-table:: Drop along the worst VDD path (mV)
   :header-rows: 1

   * - step
     - drop
     - total
   * - M9 strap at x 626.76, which carries no bump, fed over M8 from the bumped strap at 606.76
     - 45.1
     - 45.1
   * - M8 strap at y 6.76
     - 9.5
     - 54.5
   * - M7 strap at x 640.744 from 6.76 up to the M6 strap at 13.857
     - 28.7
     - 83.3
   * - M6 strap and its via to M7
     - 8.3
     - 91.6
   * - two-cut via from M6 to the slice's M5 pin
     - 13.5
     - 105.1
   * - slice pin from that strap down to its end at 5.391 (no strap lies south of 13.857)
     - 24.6
     - 129.7

The slice's own analysis feeds 6.5% of its VDD current in below its first top strap and 4.8% above its
last one (the north band from 165 um up carries no M6 strap over the slices), and the pin ends carry that
current alone. Of the worst drop, 40% arises in M9 and M8, where only every other M9 strap has bumps,
40% in M7, M6 and the vias down to the partition, and a fifth in the partition's own pin shapes. The grid
was not changed.

Other drawings
--------------

With ``--no-partitions`` the top's own 34.4 mW alone give 3.11% (21.8 mV) on VDD and 2.91% on VSS, both at
the M4 pins of the free-frame SRAM (``u_free``), and 1.92% and 2.08% on the top's rows. A hand estimate
matches the SRAM figure: two M5 straps cross the 42 um macro, each drawing half of its 8.36 mA, so a
10.8 um span between M6 straps draws 1.07 mA. That gives 6.3 mV in the two-cut via from M6 (5.9 ohm) and
I R / 8 = 5.6 mV along the span (41.7 ohm), 11.9 mV above the 10.4 mV of the M6 strap there, against
10.9 mV solved. The bad test case (``tests/cases/ir_grid_bad``: ten cells of 1 uW at the east end of an
89 um M1 rail fed at its west end) solves to 90.35 mV, the sum over the cells of their current times the
rail's resistance from the feed (70.42 ohm/um), to four digits.

Tests
-----

``make test-checks`` runs ``ir_grid_bad`` (exit 1, 12.91% on each rail), ``ir_grid_bad/offgrid.toml`` (exit
2, a source on no wire), ``ir_grid_floating`` (exit 3, a block whose pin shapes no via reaches while it
draws current) and ``ir_grid_good`` (exit 0, the same rail fed next to its cells). Each was run and gave
that status.

Estimates and what was not checked
----------------------------------

174.0 mW of the 1,200.0 mW are the specification's SRAM estimates on abstract models: 38.4 mW in each
slice (32 register files at 1.2 mW), 14.4 mW in the copy engine (8 at 1.8 mW), 3.5 mW for the heap's
256x128 and 2.5 mW for the free-frame queue's 256x64. Every figure above rests on them and is an
estimate.

Not checked:

- A partition's own grid is not part of the network. Its draw at each pin point is fixed at what its own
  run measured with ideal pins, so the redistribution inside the partition when its pins sag unevenly is
  left out.
- Bumps are single points every 2 um under each pad (the configuration's sources), not pad areas.
- The top's SRAMs draw evenly at the vias on their pins. Their real current map is unknown.
- Only the typical corner's power at 0.7 V was analysed. Current density was not judged.

``scripts/ir_sum.py`` (``make ir-sum``), which added each partition's own drop to the sign-off command's
figure and exited 3 on the lumped partitions, was removed; ``make ir-grid`` takes its place in
``make signoff``.

The grid over the partitions
----------------------------

The analysis above put most of the drop in four places: the M9 strap without a bump (45 mV), the thin M7
and M6 straps and their vias (37 mV), the two-cut via down to the slice's pin (13.5 mV), and the slice's
M5 pins, 0.12 um wide, where no M6 strap crossed them (24.6 mV at their south ends and over the 44 um
band at their north ends). The grid was changed at those places:

.. list-table::
   :header-rows: 1

   * - layer
     - before (width / pitch, um)
     - after
   * - M6
     - 0.288 / 10.8, none over the slices' north 44 um
     - 0.576 / 5.4, none over the slices' north 12 um
   * - M7
     - 0.288 / 10.8
     - 0.576 / 5.4
   * - M8, M9
     - 1.6 / 20 (at most 2.0 wide by the rules)
     - 2.0 / 6.0

The bump model meets every M9 strap of its rail under a 16 um pad, in place of one strap a bump: with
straps 6 um apart a pad lies over two or three of them. Trials at the placement of the top, with the
power of the top's run of 17:56 and typical power for the cells added since: the denser straps alone
gave 3.7% at the slices' pins (the 24 um band at their north ends), a 12 um band 2.1% (VDD) and 2.8%
(VSS, at the slices' south ends, where the ground bumps lie 20 um further), and the pad model 1.6% and
2.1%.

The release (commit c2369f3, ``make ir-grid`` with the power of its own sign-off runs): the top's worst
drop 1.63% on VDD and 1.99% on VSS, both at a slice's pins; flat, with each partition's own drop added,
2.16% and 2.49%; the top's own rows 1.18% and 1.35%. The sign-off command's lumped analysis of the same
layout reads 9.2% and 8.7%.
