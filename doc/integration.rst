=================
Integration notes
=================

Cleat-HPM is delivered as one hard macro, ``hpm_top``, in ASAP7. It sits
between the CXL link layers to the north and the DDR5 controllers to the
south, with the register master to the west. Inside are four hardened sketch
slices (``hpm_slice``), one hardened copy engine (``hpm_copy``), the top's own
logic and two SRAM macros. The ports and their behaviour are specified in the
Cleat-HPM interface specification, and the design in the Cleat-HPM
specification.

The macro is not signed off yet. The figures below come from the runs named
in each table, and the open items stand in ``signoff/pending``. Every figure
that a later layout changes sits in a table, with the run that produced it.

Outline and pins
================

.. list-table:: Outline (hand-off build of 2026-12-21 20:22, runs/2026-12-21-handoff-views.rst)
   :header-rows: 1

   * - item
     - value
   * - size
     - 646.92 x 220.32 um
   * - signal layers used inside
     - M1 to M7
   * - power layers
     - M8 and M9, with the supply pins on M9
   * - obstructions in the abstract
     - M1 to M9 over the whole outline
   * - north edge
     - 967 pins on M5 and M7
   * - south edge
     - 747 pins on M3, M5 and M7
   * - west edge
     - 83 pins on M4 and M6
   * - east edge
     - no pins

The abstract obstructs every layer over the whole outline, so no wire of the
chip may cross the macro. Pins sit on the die edge on alternate layers, and a
wire must reach each pin on its own layer.

The hand-off folder holds ``hpm_top_pins.csv``, which lists every pin with its
edge, layer, position, its index in its neighbour's port order
(``port_order``) and its rank along the edge (``edge_rank``, west to east or
south to north). The table below summarizes it.

.. list-table:: Pin order (hand-off build of 2026-12-21 20:22)
   :header-rows: 1
   :widths: 10 22 48 20

   * - edge
     - position (um)
     - ports, in order along the edge
     - neighbour
   * - north
     - 2.7 to 117.8
     - ``n_rec0_data[0]`` to ``[95]``, above slice 0
     - link 0
   * - north
     - 126.6 to 241.7
     - ``n_rec1_data[0]`` to ``[95]``, above slice 1
     - link 1
   * - north
     - 242.5 to 404.4
     - ``n_rd_req_addr``, ``n_rd_req_ready``, ``n_rd_req_tag``,
       ``n_rd_req_valid``, ``n_rd_ret_credit``, ``n_rd_ret_data``,
       ``n_rd_ret_poison``, ``n_rd_ret_tag``, ``n_rd_ret_valid``
     - far read request and return
   * - north
     - 405.2 to 520.3
     - ``n_rec2_data[0]`` to ``[95]``, above slice 2
     - link 2
   * - north
     - 529.1 to 644.2
     - ``n_rec3_data[0]`` to ``[95]``, above slice 3
     - link 3
   * - south
     - 6.3 to 238.2
     - ``scan_in`` and ``scan_out`` of chains 8 to 23, under slices 0 and 1
     - test
   * - south
     - 243.0 to 249.2
     - ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``, ``scan_en``,
       ``rst_n``, ``clk``
     - test, clock and reset
   * - south
     - 250.9 to 395.5
     - ``s_wr_addr``, ``s_wr_data``, ``s_wr_ready``, ``s_wr_valid``,
       ``s_cmt_ack``, ``s_cmt_far_page``, ``s_cmt_near_frame``,
       ``s_cmt_req``, with chains 40 to 47 between 380.2 and 396.0
     - DDR5 controllers
   * - south
     - 408.7 to 640.6
     - ``scan_in`` and ``scan_out`` of chains 24 to 39, under slices 2 and 3
     - test
   * - west
     - 178.4 to 217.9
     - ``w_reg_ack``, ``w_reg_addr``, ``w_reg_rdata``, ``w_reg_req``,
       ``w_reg_wdata``, ``w_reg_write``
     - register master

Every bus is in ascending bit order along its edge. Within the far read
group, the near write, the commit and the register port, the ports follow
each other in name order. The link layers must present their ports in
this order, and the north pins then need no crossing. Note that the far read
group is in name order, not in the order of the port table of the interface
specification.

The south pins of the near write and commit lie under the copy engine's own
pins. The near write's data comes out in eight stripes of 64 bits, each under
its buffer macro. Stripes 0 to 2 (``s_wr_data[0]`` to ``[191]``) interleave
with ``s_wr_addr``, stripes 3 to 6 with the commit buses, and stripe 7 lies
east of ``s_cmt_req``. Each bus keeps ascending bit order, and the first bits
of the buses follow the controllers' order. The scan pins of a partition lie
under that partition's own scan pins. Slices 2 and 3 are mirrored, so their
chains run east to west.

Clock
=====

``clk`` is the memory controller's clock, half the 2.4 GHz DRAM clock, at
833 ps in mode ``func`` and 10 ns in mode ``shift``. Its pin is on the south
edge at x = 249.228 um on M5. It is the only clock, and no clock is divided
or generated inside.

The clock tree is built inside the macro. The insertion delay below runs from
the ``clk`` pin to the registers next to the ports, and the port budgets count
from the mean of it.

.. list-table:: Clock at the port registers (whole sign-off run of the top, 2026-12-21 17:56, runs/2026-12-21-signoff-2.rst)
   :header-rows: 1

   * - corner
     - mean insertion delay (ps)
     - skew at the 482 port registers (ps)
     - limit (ps)
   * - SS
     - 674.0
     - 50.3
     - 41.7
   * - TT
     - 493.0
     - 33.2
     - 41.7
   * - FF
     - 387.7
     - 22.3
     - 41.7

The port skew at SS misses its limit (5% of the period) and is on the pending
list. The clock slew at the register pins is at most 33.3 ps at TT (limit 60
ps) in the same run.

The timing models hold the insertion delay in their arcs, counted from the
``clk`` pin. The clock pin is not driven in the models, so the chip's clock
driver adds its own delay ahead of every arc. In the flat run the
constraints' BUFx4 driver added 14.9 ps at SS and 6.8 ps at FF.

Reset
=====

``rst_n`` is on the south edge at x = 248.912 um on M7. It is asynchronous at
the pin and passes a two-flop synchronizer. ``clk`` must run while ``rst_n``
is low, and ``rst_n`` must stay low for at least 8 cycles. The valid,
request, acknowledge and credit outputs fall as soon as the pin falls. The
top leaves reset in cycle 3 after the pin rises and the partitions in cycle
4, as the interface specification, section Reset, gives them.

After a reset the engine issues no far read for a drain time of
``DRAIN_CYCLES`` cycles (reset value 4,096), so that no read issued before
the reset can return to a reused tag. The first far read comes in cycle
6 + ``DRAIN_CYCLES``, cycle 4,102 with the reset value. The link must deliver
every read issued before a reset within the drain time after it. A return
inside the window is dropped and credited.

The paths from ``rst_n`` are bounded to one period (833 ps) from the pin and
have no hold check. In the timing model this bound appears as a setup arc of
``rst_n`` to ``clk``, and ``rst_n`` has no hold arc.

Port budgets and timing at the edges
====================================

Each port budget is the external delay on the chip's side, counted from the
mean clock arrival at the engine's port registers. A north input may
therefore reach its pin up to 375 ps after that mean arrival, which at SS is
674.0 ps after the edge at the ``clk`` pin (table above).

.. list-table:: Port budgets (the specification's)
   :header-rows: 1

   * - edge
     - ports
     - input and output delay (ps)
   * - north
     - ``n_*``
     - 375
   * - south
     - ``s_*``
     - 335
   * - west
     - ``w_*``
     - 450
   * - south, scan in mode ``func``
     - ``scan_in``, ``scan_out``
     - 450
   * - south, scan in mode ``shift``
     - ``scan_in``, ``scan_out``
     - 4,000

The flat run times every level's routed netlist with its own parasitics
under the top's constraints. Its worst slack at the ports of each group is
below. A negative figure is time that the engine still lacks inside with the
full budget outside.

.. list-table:: Worst flat slack at the ports (flat timing of the hand-off build, 2026-12-21 20:22, runs/2026-12-21-handoff-views.rst)
   :header-rows: 1

   * - ports
     - setup at SS, inputs (ps)
     - setup at SS, outputs (ps)
     - hold at FF, inputs (ps)
     - hold at FF, outputs (ps)
   * - north records ``n_rec*_data``
     - -36.5
     -
     - 51.8
     -
   * - north far read ``n_rd_*``
     - -37.6
     - 121.0
     - 77.9
     - 6.5
   * - south ``s_*``
     - -47.8
     - -10.2
     - 85.7
     - -8.2
   * - west ``w_*``
     - -44.8
     - 14.0
     - 29.6
     - 37.3
   * - scan in mode ``func``
     - -31.1
     - -21.6
     - 43.6
     - -3.3

The whole sign-off run of the top (2026-12-21 17:56,
runs/2026-12-21-signoff-2.rst) missed setup by 27.7 ps, on the register
port's and the links' pin registers.

Partition budgets
=================

Each partition's inputs and outputs are registered next to their pins, and
its budgets stand in its own constraints of mode ``func``. The hand-off
folder holds them as ``sdc/hpm_slice_func.sdc`` and ``sdc/hpm_copy_func.sdc``.
The table below sets each port's budget against flat timing. The top side is
the time that flat timing gives the top's side of the boundary, the margin is
the budget less the top side, and the proposed budget leaves each side half
of the boundary path's flat slack. A partition's scan ports and clock are left
out.

The table is written by ``scripts/handoff_budgets.py`` from
``build/flat/budgets.txt``, which ``make flat-timing`` produces. It must be
written again after each new flat run::

   python3 scripts/handoff_budgets.py build/flat/budgets.txt doc/integration.rst --run "RUN"

.. partition budgets table: written by scripts/handoff_budgets.py, do not edit by hand

.. list-table:: Partition budgets against flat timing at SS (flat timing flat-3 of 2026-12-21 17:00, runs/2026-12-21-flat-3.rst)
   :header-rows: 1

   * - partition
     - direction
     - port
     - top side (ps)
     - budget (ps)
     - margin (ps)
     - flat slack (ps)
     - proposed (ps)
   * - ``hpm_copy``
     - input
     - ``cfg_drain_cycles``
     - 370.7
     - 515
     - 144.3
     - 198.7
     - 475
   * - ``hpm_copy``
     - input
     - ``cfg_pass_limit``
     - 348.1
     - 515
     - 166.9
     - 227.5
     - 465
   * - ``hpm_copy``
     - input
     - ``cfg_rd_addr``
     - 349.6
     - 515
     - 165.4
     - 241.9
     - 475
   * - ``hpm_copy``
     - input
     - ``cmt_ack``
     - 471.3
     - 435
     - -36.3
     - 2.2
     - 475
   * - ``hpm_copy``
     - input
     - ``desc_data``
     - 299.8
     - 515
     - 215.2
     - 280.5
     - 445
   * - ``hpm_copy``
     - input
     - ``desc_valid``
     - 314.8
     - 515
     - 200.2
     - 242.3
     - 440
   * - ``hpm_copy``
     - input
     - ``rd_req_ready``
     - 561.3
     - 580
     - 18.7
     - -31.7
     - 565
   * - ``hpm_copy``
     - input
     - ``rd_ret_data``
     - 574.8
     - 580
     - 5.2
     - -34.4
     - 575
   * - ``hpm_copy``
     - input
     - ``rd_ret_poison``
     - 573.8
     - 580
     - 6.2
     - -27.8
     - 575
   * - ``hpm_copy``
     - input
     - ``rd_ret_tag``
     - 588.7
     - 580
     - -8.7
     - -25.7
     - 590
   * - ``hpm_copy``
     - input
     - ``rd_ret_valid``
     - 574.0
     - 580
     - 6.0
     - -37.6
     - 575
   * - ``hpm_copy``
     - input
     - ``rst_n``
     - 325.3
     - 515
     - 189.7
     - 277.4
     - 465
   * - ``hpm_copy``
     - input
     - ``snp_line``
     - 485.8
     - 555
     - 69.2
     - 70.2
     - 525
   * - ``hpm_copy``
     - input
     - ``snp_page``
     - 510.3
     - 555
     - 44.7
     - 34.7
     - 530
   * - ``hpm_copy``
     - input
     - ``snp_valid``
     - 469.1
     - 555
     - 85.9
     - 75.1
     - 510
   * - ``hpm_copy``
     - input
     - ``wr_ready``
     - 466.2
     - 435
     - -31.2
     - -47.8
     - 470
   * - ``hpm_copy``
     - output
     - ``act_page``
     - 519.9
     - 585
     - 65.1
     - 132.9
     - 590
   * - ``hpm_copy``
     - output
     - ``act_valid``
     - 512.2
     - 585
     - 72.8
     - 130.3
     - 580
   * - ``hpm_copy``
     - output
     - ``cmt_far_page``
     - 561.5
     - 525
     - -36.5
     - 58.2
     - 595
   * - ``hpm_copy``
     - output
     - ``cmt_near_frame``
     - 557.7
     - 525
     - -32.7
     - 88.9
     - 605
   * - ``hpm_copy``
     - output
     - ``cmt_req``
     - 545.8
     - 525
     - -20.8
     - 72.3
     - 585
   * - ``hpm_copy``
     - output
     - ``desc_ready``
     - 171.9
     - 425
     - 253.1
     - 439.3
     - 395
   * - ``hpm_copy``
     - output
     - ``free_frame``
     - 322.7
     - 585
     - 262.3
     - 378.6
     - 515
   * - ``hpm_copy``
     - output
     - ``free_valid``
     - 636.0
     - 585
     - -51.0
     - 42.7
     - 660
   * - ``hpm_copy``
     - output
     - ``rd_req_addr``
     - 540.0
     - 620
     - 80.0
     - 121.0
     - 605
   * - ``hpm_copy``
     - output
     - ``rd_req_tag``
     - 526.4
     - 620
     - 93.6
     - 121.1
     - 590
   * - ``hpm_copy``
     - output
     - ``rd_req_valid``
     - 500.3
     - 620
     - 119.7
     - 169.6
     - 590
   * - ``hpm_copy``
     - output
     - ``rd_ret_credit``
     - 511.1
     - 620
     - 108.9
     - 162.8
     - 595
   * - ``hpm_copy``
     - output
     - ``sts_rdata``
     - 296.8
     - 425
     - 128.2
     - 369.6
     - 485
   * - ``hpm_copy``
     - output
     - ``wr_addr``
     - 664.2
     - 525
     - -139.2
     - -10.2
     - 665
   * - ``hpm_copy``
     - output
     - ``wr_data``
     - 523.2
     - 525
     - 1.8
     - 91.2
     - 570
   * - ``hpm_copy``
     - output
     - ``wr_valid``
     - 504.8
     - 525
     - 20.2
     - 105.2
     - 560
   * - ``hpm_slice``
     - input
     - ``cfg_addr``
     - 333.2
     - 485
     - 151.8
     - 173.3
     - 420
   * - ``hpm_slice``
     - input
     - ``cfg_epoch``
     - 367.1
     - 485
     - 117.9
     - 124.9
     - 430
   * - ``hpm_slice``
     - input
     - ``cfg_rd_addr``
     - 294.4
     - 485
     - 190.6
     - 193.6
     - 395
   * - ``hpm_slice``
     - input
     - ``cfg_track_en``
     - 312.0
     - 485
     - 173.0
     - 150.9
     - 390
   * - ``hpm_slice``
     - input
     - ``cfg_wdata``
     - 376.4
     - 485
     - 108.6
     - 121.5
     - 440
   * - ``hpm_slice``
     - input
     - ``cfg_write``
     - 320.9
     - 485
     - 164.1
     - 194.0
     - 420
   * - ``hpm_slice``
     - input
     - ``rec_data``
     - 375.2
     - 485
     - 109.8
     - 138.1
     - 445
   * - ``hpm_slice``
     - input
     - ``rpt_ready``
     - 218.2
     - 333
     - 114.8
     - 96.6
     - 270
   * - ``hpm_slice``
     - input
     - ``rst_n``
     - 280.8
     - 485
     - 204.2
     - 267.7
     - 415
   * - ``hpm_slice``
     - output
     - ``rpt_data``
     - 555.6
     - 575
     - 19.4
     - 90.8
     - 605
   * - ``hpm_slice``
     - output
     - ``rpt_valid``
     - 454.3
     - 575
     - 120.7
     - 243.4
     - 580
   * - ``hpm_slice``
     - output
     - ``sts_rdata``
     - 574.7
     - 575
     - 0.3
     - 84.8
     - 620

.. end of the partition budgets table

Power
=====

The macro's supplies are ``VDD`` and ``VSS``, on M9 straps that run north to
south over the whole height. Each partition has its own grid up to its top
layer, and the top's grid reaches down to the partitions' pins.

.. list-table:: Top power grid (flow settings of the top)
   :header-rows: 1

   * - layer
     - strap width (um)
     - pitch (um)
   * - M5
     - 0.12
     - 10.8
   * - M6
     - 0.288
     - 10.8
   * - M7
     - 0.288
     - 10.8
   * - M8
     - 1.6
     - 20.0
   * - M9
     - 1.6
     - 20.0

The abstract gives 33 ``VDD`` and 34 ``VSS`` straps on M9. The macro must be
fed by bumps on its M9 straps, 40 um apart in both directions for each rail,
with the ground bumps offset by half a pitch from the supply bumps. This
gives 96 supply and 80 ground bumps over the outline. A bump's 16 um pad meets
its strap along the pad's width, and the IR-drop analysis feeds each strap at
a point every 2 um under the pad (848 ``VDD`` and 720 ``VSS`` points).

The static IR-drop limit of 3% is shared between the levels, since their
drops add. A partition may drop 0.75% and the top 2.25%. Every figure
below is an estimate, because the SRAM power rests on the specification's
estimates for abstract models.

.. list-table:: Power and static IR drop (estimates)
   :header-rows: 1

   * - level
     - power (mW)
     - IR drop
     - limit
     - run
   * - ``hpm_slice``
     - 271.6
     - 0.538%
     - 0.75%
     - whole sign-off run of the slice, 2026-12-21 18:40
   * - ``hpm_copy``
     - 79.2
     - 0.683%
     - 0.75%
     - whole sign-off run of the copy engine, 2026-12-21 16:51
   * - ``hpm_top``
     - 1,200.0 at TT in the workload run, 1,178.3 of it in the partitions
       and SRAMs
     - not measured
     - 2.25%
     - whole sign-off run of the top, 2026-12-21 17:56
   * - flat sum
     -
     - not measured
     - 3%
     - ``make ir-sum`` after the run of 17:56

The sign-off command's analysis of the top feeds each partition's whole
current into one node in the partition's middle and read 36.2% on ``VDD`` and
33.9% on ``VSS`` there. That figure is not the drop at the partitions' pins,
so the top's drop and the flat sum are not measured yet. Both stand on the
pending list. All runs are described in runs/2026-12-21-signoff-2.rst.

Scan
====

The engine has 48 scan chains, with ``scan_en`` held at 1 in mode ``shift``
and at 0 in mode ``func``. The chains shift at 100 MHz. The top's two reset
synchronizer flops stay out of the chains, so that each stage feeds only the
next.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - level
     - pins
   * - 0 to 7
     - the top's own
     - south, between 243.0 and 248.2 um
   * - 8 + 8i to 15 + 8i
     - slice i
     - south, under the slice
   * - 40 to 47
     - copy engine
     - south, under the copy engine

No chain holds more than 2,000 flops, and the longest holds 1,594 (scan shift
simulation, ``make scan``, as the README's table of targets gives it). In
mode ``func`` the scan inputs into the partitions have a setup false path,
because with ``scan_en`` low they reach no flop's state. The timing model
leaves that exception out, so it holds setup arcs on ``scan_in[8]`` to
``[47]`` that mode ``func`` does not need.

Hand-off views
==============

``make handoff`` builds the views into ``build/handoff`` from the final
databases of the three levels. It first checks that the partitions' timing
views and the top's final database were made from the current final
databases, and it stops if they were not. It took 43 s on 4 threads on
2026-12-21, and 75 s beside other jobs.

.. list-table:: Views
   :header-rows: 1

   * - file
     - content
   * - ``hpm_top.lef``
     - abstract with every pin on its layer and obstructions over the outline
       on M1 to M9, which cover the partitions and memories
   * - ``hpm_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model in mode ``func`` at SS (0.63 V, 100 C), TT (0.70 V, 25 C)
       and FF (0.77 V, 0 C)
   * - ``hpm_top.gds``
     - flat layout with one top cell, the partitions and every standard cell
       merged
   * - ``netlist/``
     - routed netlist of each level
   * - ``spef/``
     - extracted parasitics of each level
   * - ``sdc/``
     - constraints of modes ``func`` and ``shift`` of each level, with the clock
       arrivals resolved to a reference register
   * - ``hpm_top_pins.csv``
     - pin-order table
   * - ``README.rst``, ``manifest.tsv``
     - description of the folder, and every file with its size and SHA-256

Each timing model is written in a session of its own that loads only its
corner's libraries and the partitions' own models of that corner, with the
top's extracted parasitics. The constraints are those of mode ``func``
without their driving cells, which would otherwise enter every arc. The
setup and hold arcs hold the design's own 5% on-chip variation, but the
clock-to-output arcs hold none, so the chip's derate on cell delays applies to
them. The output pins' capacitance is the wire inside the macro, and the
output tables count it in their load.

The kit has a single RC set for all corners, so each level has one SPEF,
which serves the slow, typical and fast corners alike.

The memories (``fakeram_256x128``, ``fakeram_256x64`` and the partitions'
``fakeregfile`` macros) have abstract views only in the kit, so their cells
are empty in the GDS. The GDS check of ``make handoff`` lists them and fails
on any other master that is missing or empty.

The models were compared port by port with flat timing (``make
handoff-compare``). At each port the comparison takes the flat run's own
arrival and required time and the model's arc, with the flat run's clock
driver ahead of the model and the chip's 5% derate on its output arcs.
Against the session it was written from, every model arc agrees within 1.7
ps.

.. list-table:: Model slack less flat slack (hand-off build of 2026-12-21 20:22, runs/2026-12-21-handoff-views.rst)
   :header-rows: 1

   * - ports
     - setup at SS (ps)
     - hold at FF (ps)
   * - records ``n_rec*_data``, into the top's registers
     - +3.6 to +10.0
     - -4.8 to -1.9
   * - far read inputs ``n_rd_req_ready`` and ``n_rd_ret_*``, into the copy
       engine
     - +3.5 to +20.2
     - -10.1 to -4.9
   * - ``s_wr_ready`` and ``s_cmt_ack``, into the copy engine
     - +6.7 to +7.5
     - -5.2 to -4.6
   * - register port ``w_*`` inputs, into the top's registers
     - +7.9 to +19.1
     - -8.3 to -3.7
   * - ``scan_in`` in mode ``func``
     - +5.5 to +14.8
     - -5.3 to -1.9
   * - every output
     - -10.5 to -2.2
     - -0.6 to +4.5

A positive figure means that the model is more optimistic than flat timing.
The model gives every input more setup slack than flat timing, up to 20.2 ps
at the read-return inputs, and the outputs up to 4.5 ps more hold slack.
These margins must be kept when the macro is timed by its models.
