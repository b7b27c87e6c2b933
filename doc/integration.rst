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

Every figure below comes from the release run of commit 709aed7, 2026-12-22.
That run built each level from synthesis to GDS and ran the sign-off of the
slice, the copy engine and the top. It also ran flat timing in modes ``func``
and ``shift``, the clock report and the grid IR analysis, and then built the
hand-off views and compared the timing model with flat timing. Its layouts
are byte-identical (SHA-256 of the GDS) to those of the release's first cut,
commit c2369f3.

Outline and pins
================

.. list-table:: Outline (release run of commit 709aed7, 2026-12-22)
   :header-rows: 1

   * - item
     - value
   * - size
     - 646.056 x 220.32 um
   * - signal layers used inside
     - M1 to M7
   * - power layers
     - M8 and M9, with the supply pins on M9
   * - obstructions in the abstract
     - M1 to M9 and the implant layers over the whole outline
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

.. list-table:: Pin order (release run of commit 709aed7, 2026-12-22)
   :header-rows: 1
   :widths: 10 22 48 20

   * - edge
     - position (um)
     - ports, in order along the edge
     - neighbour
   * - north
     - 2.7 to 117.6
     - ``n_rec0_data[0]`` to ``[95]``, above slice 0
     - link 0
   * - north
     - 126.4 to 241.3
     - ``n_rec1_data[0]`` to ``[95]``, above slice 1
     - link 1
   * - north
     - 242.1 to 404.0
     - ``n_rd_req_addr``, ``n_rd_req_ready``, ``n_rd_req_tag``,
       ``n_rd_req_valid``, ``n_rd_ret_credit``, ``n_rd_ret_data``,
       ``n_rd_ret_poison``, ``n_rd_ret_tag``, ``n_rd_ret_valid``
     - far read request and return
   * - north
     - 404.7 to 519.6
     - ``n_rec2_data[0]`` to ``[95]``, above slice 2
     - link 2
   * - north
     - 528.4 to 643.3
     - ``n_rec3_data[0]`` to ``[95]``, above slice 3
     - link 3
   * - south
     - 6.2 to 237.9
     - ``scan_in`` and ``scan_out`` of chains 8 to 23, under slices 0 and 1
     - test
   * - south
     - 242.6 to 248.8
     - ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``, ``scan_en``,
       ``rst_n``
     - test and reset
   * - south
     - 250.5 to 395.6
     - ``s_wr_addr``, ``s_wr_data``, ``s_wr_ready``, ``s_wr_valid``,
       ``s_cmt_ack``, ``s_cmt_far_page``, ``s_cmt_near_frame``,
       ``s_cmt_req``, with ``clk`` at 323.1 and chains 40 to 47 between
       380.0 and 395.6
     - DDR5 controllers, clock
   * - south
     - 408.2 to 639.9
     - ``scan_in`` and ``scan_out`` of chains 24 to 39, under slices 2 and 3
     - test
   * - west
     - 178.4 to 217.9
     - ``w_reg_ack``, ``w_reg_addr``, ``w_reg_rdata``, ``w_reg_req``,
       ``w_reg_wdata``, ``w_reg_write``
     - register master

Every bus other than ``scan_in`` and ``scan_out`` is in ascending bit order
along its edge. Within the far read group, the near write, the commit and the
register port, the ports follow each other in name order. The link layers must
present their ports in this order, and the north pins then need no crossing.
Note that the far read group is in name order, not in the order of the port
table of the interface specification.

The south pins of the near write and commit lie under the copy engine's own
pins. The near write's data comes out in eight stripes of 64 bits, each under
its buffer macro. Stripes 0 to 2 (``s_wr_data[0]`` to ``[191]``) interleave
with ``s_wr_addr``. Stripes 3 to 6 interleave with the commit buses, and the
clock pin lies between stripes 3 and 4. Stripe 7 lies between ``scan_in[47]``
and ``scan_out[47]``, among the copy engine's scan pins. Each bus keeps
ascending bit order, and the first bits of the buses follow the controllers'
order. The scan pins of a partition lie under that partition's own scan pins.
Slices 2 and 3 are mirrored, so their chains run east to west.

Several inputs carry the wire inside the macro in their pin capacitance, up
to 28.3 fF on ``w_reg_wdata`` (bit 20), 20.0 fF on ``n_rd_ret_data`` and
14.1 fF on ``w_reg_addr`` in the slow model. The chip's drivers must be sized
for these loads.

Clock
=====

``clk`` is the memory controller's clock, half the 2.4 GHz DRAM clock, at
833 ps in mode ``func`` and 10 ns in mode ``shift``. Its pin is in the middle
of the south edge, at x = 323.052 um on M5, under the middle of the copy
engine. It is the only clock, and no clock is divided or generated inside.

The clock tree is built inside the macro. The pin's buffer is the root of a
trunk with three branches: west and east along the south strip to the slices'
clock pins (each in the middle of its slice's south edge), and north over the
copy engine to its clock pin (in the middle of its north edge) and to two
taps. One tap feeds the registers of the centre column, the other those of
the north strip. Each group is delayed to the slices'
mean arrival, as the Cleat-HPM specification, section Clock distribution,
describes.

.. list-table:: Clock arrival at the registers, by level (flat timing, release run of commit 709aed7, 2026-12-22)
   :header-rows: 1

   * - level
     - registers
     - SS mean (range) (ps)
     - FF mean (range) (ps)
   * - top
     - 7,174
     - 426.9 (356.7 to 439.2)
     - 283.2 (230.4 to 294.8)
   * - each slice
     - 12,784
     - 429.1 to 432.2 (337.0 to 455.6)
     - 295.8 to 298.5 (216.3 to 320.2)
   * - copy engine
     - 7,171
     - 437.9 (414.9 to 459.8)
     - 289.2 (263.0 to 299.3)
   * - whole engine
     - 65,481
     - 431.2 (337.0 to 459.8)
     - 294.9 (216.3 to 320.2)

The registers behind a clock gate have a mean arrival of their own. The table
below gives, for each gate of the top and for the worst gate of each
partition, the mean arrival of its registers less the mean of the
free-running registers of the same level. A negative offset is early.

.. list-table:: Gated against free-running registers (flat timing, release run of commit 709aed7, 2026-12-22)
   :header-rows: 1

   * - level
     - gate
     - registers
     - offset at SS (ps)
     - offset at FF (ps)
   * - top
     - ``u_free.u_free_gate``
     - 120
     - -17.5
     - -11.8
   * - top
     - ``u_heap.u_heap_gate``
     - 529
     - -10.4
     - -7.8
   * - top
     - ``u_regs.u_regfile_gate``
     - 389
     - +6.0
     - +0.3
   * - copy engine
     - ``u_writer.u_skid.u_head_gate``, worst at SS
     - 574
     - -13.9
     - not the worst, not listed
   * - copy engine
     - ``u_writer.u_skid.u_spare_gate``, worst at FF
     - 574
     - not the worst, not listed
     - -14.0
   * - each slice
     - ``g_row[1].u_row.g_bank[0].u_bank.u_written_gate``
     - 64
     - +32.6
     - +27.0

These offsets lie inside the macro, and flat timing and the sign-off of each
level meet setup and hold with them, so the integrator has nothing to do.

The table below gives the clock at the port registers, from the ``clk`` pin
to their clock pins. They are taken as the 457 registers that take a record or
register-port input, or drive the register port's read data, through buffers
alone: 376 record registers of the north strip and 81 of the register port.
The top's final stage gives the same arrivals at SS as flat timing.

.. list-table:: Clock at the port registers (flat timing, release run of commit 709aed7, 2026-12-22)
   :header-rows: 1

   * - corner
     - mean insertion delay (ps)
     - range (ps)
     - skew (ps)
     - limit (ps)
   * - SS
     - 430.5
     - 417.8 to 437.1
     - 19.3
     - 41.65
   * - FF
     - 286.5
     - 278.9 to 292.5
     - 13.6
     - 41.65

The records' registers alone span 12.0 ps at SS and the register port's
16.1 ps. The limit is 5% of the period. Flat timing runs at SS and FF only,
so there is no flat figure at TT.

The sign-off check of the top's clocks takes its own set of 483 port
registers, and gives the largest offset of a port register from their mean
arrival at every corner.

.. list-table:: Sign-off check of the port skew, mode ``func`` (release run of commit 709aed7, 2026-12-22)
   :header-rows: 1

   * - corner
     - mean arrival (ps)
     - latest register (ps)
     - largest offset from the mean (ps)
     - limit (ps)
   * - SS
     - 399.1
     - 411.3
     - 12.2
     - 41.65
   * - TT
     - 313.0
     - 324.1
     - 11.1
     - 41.65
   * - FF
     - 266.6
     - 278.8
     - 12.2
     - 41.65

The check passes at every corner, in modes ``func`` and ``shift``. The clock
slew at TT is 29.0 ps at most (limit 60 ps).

The timing models hold the insertion delay in their arcs, counted from the
``clk`` pin. The clock pin is not driven in the models, so the chip's clock
driver adds its own delay ahead of every arc. In the model comparison the
constraints' BUFx4 driver added 4.5 ps at SS and 2.6 ps at FF (late edge).

Reset
=====

``rst_n`` is on the south edge at x = 248.784 um on M7. It is asynchronous at
the pin and passes a two-flop synchronizer. ``clk`` must run while ``rst_n``
is low, and ``rst_n`` must stay low for at least 8 cycles. The valid,
request, acknowledge and credit outputs are gated by registers behind the
synchronizer. They fall just after the third rising edge of ``clk`` after the
pin falls, or the fourth when the fall comes too close to the first edge for
the synchronizer's first stage to take it, and transfers completed up to that
edge are normal. The top leaves reset in cycle 3 after the pin rises and the
partitions in cycle 4, as the interface specification, section Reset, gives
them.

After a reset the engine issues no far read for a drain time of
``DRAIN_CYCLES`` cycles (reset value 4,096), so that no read issued before
the reset can return to a reused tag. The first far read comes in cycle
6 + ``DRAIN_CYCLES``, cycle 4,102 with the reset value. The link must deliver
every read issued before a reset within the drain time after it. A return
inside the window is dropped and credited.

The only timing exception on ``rst_n`` covers its path into the
synchronizer's first stage, which is asynchronous. The gated outputs are
timed as ordinary register-to-output paths against the port budgets.

Port budgets and timing at the edges
====================================

Each port budget is the external delay on the chip's side, counted from the
mean clock arrival at the engine's port registers. A north input may
therefore reach its pin up to 375 ps after that mean arrival, which the
constraints place 432.2 ps after the edge at the ``clk`` pin at SS in flat
timing.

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

Flat timing times every level's routed netlist with its own parasitics under
the top's constraints, in both modes. Every path meets.

.. list-table:: Flat timing by mode (release run of commit 709aed7, 2026-12-22)
   :header-rows: 1

   * - mode
     - setup WNS at SS (ps)
     - worst setup path
     - hold WNS at FF (ps)
     - worst hold path
   * - ``func``
     - 10.8
     - ``w_reg_wdata[21]`` to ``u_west.edge_wdata[21]``
     - 10.4
     - ``u_copy/u_writer.u_skid.head[469]`` to ``head[470]``, a scan chain hop
   * - ``shift``
     - 59.9
     - ``rst_n`` to ``w_reg_ack``, under its one-period bound
     - 10.4
     - the same as in mode ``func``

In mode ``shift`` the paths of the clock meet with 5,626.8 ps or more at SS,
at ``scan_in[11]`` into slice 0's chain. The worst hold path and its slack are
the same in both modes. Setup at FF and hold at SS have more slack (135.6 ps
and 23.2 ps in mode ``func``, 180.2 ps and 23.2 ps in mode ``shift``).

The worst flat slack at the ports of each group is below. Every port meets
its budget. The least slack is 10.8 ps at SS, at the register port's write
data.

.. list-table:: Worst flat slack at the ports (release run of commit 709aed7, 2026-12-22)
   :header-rows: 1

   * - ports
     - setup at SS, inputs (ps)
     - setup at SS, outputs (ps)
     - hold at FF, inputs (ps)
     - hold at FF, outputs (ps)
   * - north records ``n_rec*_data``
     - 87.9
     -
     - 24.5
     -
   * - north far read ``n_rd_*``
     - 79.0
     - 117.2
     - 43.3
     - 58.4
   * - south ``s_*``
     - 106.0
     - 111.9
     - 39.0
     - 34.8
   * - west ``w_*``
     - 10.8
     - 22.4
     - 21.9
     - 64.3
   * - scan in mode ``func``
     - 86.9
     - 15.3
     - 25.8
     - 27.4
   * - scan in mode ``shift``
     - 5,626.8
     - 5,632.3
     - 25.8
     - 27.4

The sign-off of each level times its own netlist, the top with the
partitions' timing models. Every level meets setup and hold at every corner
in both modes.

.. list-table:: Sign-off slacks (release run of commit 709aed7, 2026-12-22)
   :header-rows: 1

   * - level
     - mode
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - verdict of the level
   * - ``hpm_slice``
     - ``func``
     - 49.7
     - 11.0
     - pass
   * - ``hpm_slice``
     - ``shift``
     - 5,576.0
     - 11.0
     - pass
   * - ``hpm_copy``
     - ``func``
     - 15.5
     - 9.7
     - pass
   * - ``hpm_copy``
     - ``shift``
     - 5,649.1
     - 9.7
     - pass
   * - ``hpm_top``
     - ``func``
     - 20.8
     - 9.5
     - open (IR drop, see Power)
   * - ``hpm_top``
     - ``shift``
     - 53.8
     - 9.6
     - open (IR drop, see Power)

Partition budgets
=================

Each partition's inputs and outputs are registered next to their pins, and
its budgets stand in its own constraints of mode ``func``. The hand-off
folder holds them as ``sdc/hpm_slice_func.sdc`` and ``sdc/hpm_copy_func.sdc``.
The table below sets each port's budget against flat timing. The top side is
the time that flat timing gives the top's side of the boundary, the margin is
the budget less the top side, and the proposed budget leaves each side half
of the boundary path's flat slack. A partition's scan ports and clock are left
out, and so are the 14 bits of each slice's ``rec_data`` that the slice does
not use (``[46:40]`` and ``[94:88]``).

Every top side lies within its budget, by 38.5 ps at least (``free_valid`` of
the copy engine), and every boundary path meets with 79.0 ps or more
(``rd_ret_tag`` of the copy engine).

The table is written by ``scripts/handoff_budgets.py`` from
``build/flat/budgets.txt``, which ``make flat-timing`` produces. It must be
written again after each new flat run::

   python3 scripts/handoff_budgets.py build/flat/budgets.txt doc/integration.rst --run "RUN"

.. partition budgets table: written by scripts/handoff_budgets.py, do not edit by hand

.. list-table:: Partition budgets against flat timing at SS (release run of commit 709aed7, 2026-12-22)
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
     - 240.5
     - 515
     - 274.5
     - 341.0
     - 415
   * - ``hpm_copy``
     - input
     - ``cfg_pass_limit``
     - 227.9
     - 515
     - 287.1
     - 361.1
     - 410
   * - ``hpm_copy``
     - input
     - ``cfg_rd_addr``
     - 281.0
     - 515
     - 234.0
     - 309.7
     - 440
   * - ``hpm_copy``
     - input
     - ``cmt_ack``
     - 360.5
     - 410
     - 49.5
     - 191.4
     - 460
   * - ``hpm_copy``
     - input
     - ``desc_data``
     - 206.4
     - 515
     - 308.6
     - 377.2
     - 395
   * - ``hpm_copy``
     - input
     - ``desc_valid``
     - 161.9
     - 515
     - 353.1
     - 403.6
     - 365
   * - ``hpm_copy``
     - input
     - ``rd_req_ready``
     - 452.2
     - 575
     - 122.8
     - 109.2
     - 510
   * - ``hpm_copy``
     - input
     - ``rd_ret_data``
     - 497.8
     - 575
     - 77.2
     - 86.8
     - 545
   * - ``hpm_copy``
     - input
     - ``rd_ret_poison``
     - 484.3
     - 575
     - 90.7
     - 118.3
     - 545
   * - ``hpm_copy``
     - input
     - ``rd_ret_tag``
     - 509.7
     - 575
     - 65.3
     - 79.0
     - 550
   * - ``hpm_copy``
     - input
     - ``rd_ret_valid``
     - 481.5
     - 575
     - 93.5
     - 98.3
     - 535
   * - ``hpm_copy``
     - input
     - ``rst_n``
     - 257.3
     - 515
     - 257.7
     - 330.8
     - 425
   * - ``hpm_copy``
     - input
     - ``snp_line``
     - 373.8
     - 505
     - 131.2
     - 220.7
     - 485
   * - ``hpm_copy``
     - input
     - ``snp_page``
     - 383.5
     - 505
     - 121.5
     - 207.2
     - 490
   * - ``hpm_copy``
     - input
     - ``snp_valid``
     - 344.6
     - 505
     - 160.4
     - 232.9
     - 465
   * - ``hpm_copy``
     - input
     - ``wr_ready``
     - 348.2
     - 410
     - 61.8
     - 106.0
     - 405
   * - ``hpm_copy``
     - output
     - ``act_page``
     - 524.1
     - 585
     - 60.9
     - 157.0
     - 605
   * - ``hpm_copy``
     - output
     - ``act_valid``
     - 480.8
     - 585
     - 104.2
     - 178.0
     - 570
   * - ``hpm_copy``
     - output
     - ``cmt_far_page``
     - 529.5
     - 575
     - 45.5
     - 111.9
     - 590
   * - ``hpm_copy``
     - output
     - ``cmt_near_frame``
     - 500.3
     - 575
     - 74.7
     - 142.6
     - 575
   * - ``hpm_copy``
     - output
     - ``cmt_req``
     - 477.9
     - 575
     - 97.1
     - 143.1
     - 550
   * - ``hpm_copy``
     - output
     - ``desc_ready``
     - 264.1
     - 425
     - 160.9
     - 342.8
     - 440
   * - ``hpm_copy``
     - output
     - ``free_frame``
     - 243.4
     - 585
     - 341.6
     - 445.2
     - 470
   * - ``hpm_copy``
     - output
     - ``free_valid``
     - 546.5
     - 585
     - 38.5
     - 159.2
     - 630
   * - ``hpm_copy``
     - output
     - ``rd_req_addr``
     - 547.5
     - 635
     - 87.5
     - 124.6
     - 610
   * - ``hpm_copy``
     - output
     - ``rd_req_tag``
     - 538.8
     - 635
     - 96.2
     - 117.2
     - 600
   * - ``hpm_copy``
     - output
     - ``rd_req_valid``
     - 537.6
     - 635
     - 97.4
     - 149.0
     - 615
   * - ``hpm_copy``
     - output
     - ``rd_ret_credit``
     - 541.0
     - 635
     - 94.0
     - 143.5
     - 615
   * - ``hpm_copy``
     - output
     - ``sts_rdata``
     - 261.1
     - 425
     - 163.9
     - 419.2
     - 475
   * - ``hpm_copy``
     - output
     - ``wr_addr``
     - 468.4
     - 575
     - 106.6
     - 152.7
     - 545
   * - ``hpm_copy``
     - output
     - ``wr_data``
     - 499.7
     - 575
     - 75.3
     - 125.2
     - 565
   * - ``hpm_copy``
     - output
     - ``wr_valid``
     - 482.8
     - 575
     - 92.2
     - 139.7
     - 555
   * - ``hpm_slice``
     - input
     - ``cfg_addr``
     - 284.5
     - 485
     - 200.5
     - 268.0
     - 420
   * - ``hpm_slice``
     - input
     - ``cfg_epoch``
     - 358.6
     - 485
     - 126.4
     - 205.3
     - 465
   * - ``hpm_slice``
     - input
     - ``cfg_rd_addr``
     - 274.7
     - 485
     - 210.3
     - 279.6
     - 415
   * - ``hpm_slice``
     - input
     - ``cfg_track_en``
     - 370.7
     - 485
     - 114.3
     - 178.1
     - 460
   * - ``hpm_slice``
     - input
     - ``cfg_wdata``
     - 296.3
     - 485
     - 188.7
     - 248.4
     - 425
   * - ``hpm_slice``
     - input
     - ``cfg_write``
     - 251.8
     - 485
     - 233.2
     - 277.2
     - 395
   * - ``hpm_slice``
     - input
     - ``rec_data``
     - 313.7
     - 485
     - 171.3
     - 218.6
     - 425
   * - ``hpm_slice``
     - input
     - ``rpt_ready``
     - 226.0
     - 333
     - 107.0
     - 166.5
     - 310
   * - ``hpm_slice``
     - input
     - ``rst_n``
     - 268.0
     - 485
     - 217.0
     - 298.0
     - 420
   * - ``hpm_slice``
     - output
     - ``rpt_data``
     - 555.3
     - 595
     - 39.7
     - 127.8
     - 620
   * - ``hpm_slice``
     - output
     - ``rpt_valid``
     - 339.5
     - 595
     - 255.5
     - 317.8
     - 500
   * - ``hpm_slice``
     - output
     - ``sts_rdata``
     - 533.5
     - 620
     - 86.5
     - 128.0
     - 600

.. end of the partition budgets table

Power
=====

The macro's supplies are ``VDD`` and ``VSS``, on M9 straps that run north to
south over the whole height. Each partition has its own grid up to its top
layer, with its supply pins there (M5 in a slice, M6 in the copy engine). The
top's M6 straps meet the slices' pins and its M7 straps the copy engine's.

.. list-table:: Top power grid, per rail (flow settings of the top, release run of commit 709aed7, 2026-12-22)
   :header-rows: 1

   * - layer
     - strap width (um)
     - pitch (um)
   * - M5
     - 0.12
     - 10.8
   * - M6
     - 0.576
     - 5.4
   * - M7
     - 0.576
     - 5.4
   * - M8
     - 2.0
     - 6.0
   * - M9
     - 2.0
     - 6.0

The M6 straps are left out over a 12 um band along each slice's north edge,
where the top's horizontal buses run. The abstract gives 107 ``VDD`` and 107
``VSS`` straps on M9, each rail at a 6.0 um pitch, the ``VSS`` straps 3.0 um
west of the ``VDD`` straps.

The macro must be fed by bumps on its M9 straps, 40 um apart in both
directions for each rail, with the ground bumps offset by half a pitch from
the supply bumps. This gives 96 supply and 75 ground bumps over the outline.
A bump's 16 um pad meets every strap of its rail that lies under it, three in
general and two at the west edge, and the IR-drop analysis feeds each of those
straps at a point every 2 um along the pad (2,491 ``VDD`` and 2,025 ``VSS``
points). The points are generated by ``flow/bumps.py`` from the top's final
DEF into the top's sign-off configuration.

The static IR-drop limit of 3% is shared between the levels, since their
drops add. A partition may drop 0.75% and the top 2.25%. Every figure
below is an estimate, because the SRAM power rests on the specification's
estimates for abstract models.

.. list-table:: Power and static IR drop (estimates, release run of commit 709aed7, 2026-12-22)
   :header-rows: 1

   * - level
     - power (mW)
     - IR drop, sign-off command (VDD, VSS)
     - IR drop, ``make ir-grid`` (VDD, VSS)
     - limit
   * - ``hpm_slice``
     - 270.5
     - 0.53%, 0.50%
     -
     - 0.75%
   * - ``hpm_copy``
     - 78.6
     - 0.62%, 0.58%
     -
     - 0.75%
   * - ``hpm_top``
     - 1,194.1, with the partitions
     - 9.2%, 8.7% (open)
     - 1.63%, 1.99%
     - 2.25%
   * - flat
     -
     -
     - 2.16%, 2.49%
     - 3%

Power is that of the testbench's workload at TT in mode ``func``. The top's
figure counts each partition with the power of its own run, and 174.0 mW of
the 1,194.1 mW are the SRAM estimates.

The sign-off command feeds each partition's whole current into the top's
grid along one line across the partition's middle, whereas the partition
draws it over its supply pins under the top's straps. It therefore reads
9.2% (64.4 mV, at slice 3) on ``VDD`` and 8.7% (60.7 mV, at slice 1) on
``VSS``, and its IR check of the top stays open. ``make ir-grid`` stands in.
It solves the top's grid with each partition drawing its current over its
own pin shapes, and adds the partitions' own drops for the flat figure. Its
worst drops lie at the slices' pins on the south edge (``VDD`` 11.4 mV at
slice 2, ``VSS`` 13.9 mV at slice 0), and every figure is within its
limit.

Scan
====

The engine has 48 scan chains, with ``scan_en`` held at 1 in mode ``shift``
and at 0 in mode ``func``. The chains shift at 100 MHz. The top's two reset
synchronizer flops stay out of the chains, so that each stage feeds only the
next.

.. list-table:: Scan chains (scan shift simulation and abstract, release run of commit 709aed7, 2026-12-22)
   :header-rows: 1

   * - chains
     - level
     - flops per chain
     - pins
   * - 0 to 7
     - the top's own
     - 896 to 897
     - south, between 242.6 and 248.1 um
   * - 8 + 8i to 15 + 8i
     - slice i
     - 1,594
     - south, under the slice
   * - 40 to 47
     - copy engine
     - 895 to 896
     - south, under the copy engine, between 380.0 and 395.6 um

No chain holds more than 2,000 flops. The scan shift simulation (``make
scan``) shifted a walking one through every chain of the top in 3,220 cycles
at 10 ns, with no mismatch. In flat timing of mode ``shift`` the scan ports
meet setup with 5,626.8 ps or more at SS and hold with 25.8 ps or more at FF
(see Port budgets and timing at the edges).

In mode ``func`` the scan inputs into the partitions have a setup false path,
because with ``scan_en`` low they reach no flop's state. The timing model
leaves that exception out, so it holds setup arcs on ``scan_in[8]`` to
``[47]`` that mode ``func`` does not need.

Hand-off views
==============

``make handoff`` builds the views into ``build/handoff`` from the final
databases of the three levels. It first checks that the partitions' timing
views and the top's final database were made from the current final
databases, and it stops if they were not. In the release run of commit
709aed7, 2026-12-22, ``make handoff`` and ``make handoff-compare`` together
took 44 s on 8 threads.

.. list-table:: Views
   :header-rows: 1

   * - file
     - content
   * - ``hpm_top.lef``
     - abstract with every pin on its layer and obstructions over the outline
       on M1 to M9 and the implant layers, which cover the partitions and
       memories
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

Model against flat timing
-------------------------

The models were compared port by port with flat timing (``make
handoff-compare``), setup at SS and hold at FF. At each port the comparison
takes the flat run's own arrival and required time and the model's arc, with
the flat run's clock driver ahead of the model and the chip's 5% derate on
its output arcs. At each input it adds the delay of the constraints' driving
cell (BUFx4) into the model's pin capacitance, as a timer that reads the
model does. A port where the model is more optimistic than the clock's hold
uncertainty (10 ps) fails.

.. list-table:: Model slack less flat slack (model comparison, release run of commit 709aed7, 2026-12-22)
   :header-rows: 1

   * - ports
     - setup at SS (ps)
     - hold at FF (ps)
   * - records ``n_rec*_data``, into the top's registers
     - -2.8 to +0.3
     - 0.0 to +1.1
   * - far read inputs ``n_rd_req_ready`` and ``n_rd_ret_*``, into the copy
       engine
     - -10.4 to +0.9
     - -0.7 to +5.2
   * - ``s_wr_ready`` and ``s_cmt_ack``, into the copy engine
     - -14.8 to +0.9
     - -0.7 to -0.6
   * - register port ``w_*`` inputs, into the top's registers
     - -14.0 to 0.0
     - +0.5 to +7.7
   * - ``scan_in`` in mode ``func`` (the top's 8 chains at setup, all 48 at
       hold)
     - -11.2 to +0.3
     - -0.7 to +4.9
   * - every output
     - -3.1 to +1.5
     - -2.3 to +1.4

A positive figure means that the model is more optimistic than flat timing.
``rst_n``, whose only path is the asynchronous one into the synchronizer, and
``scan_en``, which flat timing leaves untimed, are not compared. ``make
handoff-compare`` passed. The most optimistic port is ``w_reg_wdata[20]`` at
hold, by 7.7 ps.

Inputs with a long wire inside the macro, such as ``w_reg_wdata[20]`` with
28.3 fF of pin capacitance, read pessimistic at setup and slightly optimistic
at hold. The model lumps the internal wire into the pin capacitance, so a
timer sees more load on the driver than the effective capacitance that flat
timing uses, and the input arrives later.

Releases 1.1 and 1.2
====================

Release 1.1 changes no port, pin, outline or clock of the macro. Release 1.2 adds spare cell groups to
every level's base layers (the Cleat-HPM specification, section Spare cells): 45 groups in each slice,
20 in the copy engine and 85 in the top's own area, every input tied low and every output open. The
netlist of release 1.2 therefore holds cells named ``spare_g*`` with open outputs, whose power is their
leakage. Their clock pins are tied, so a metal fix that uses a spare flop must connect its clock pin to a
leaf of the tree and be timed with that load.

Power is that of the testbench's workload at TT in mode ``func``, as above. The macro column holds the
SRAM estimates and, at the top, each partition with the power of its own run.

.. list-table:: Power of release 1.1 (mW, make signoff of commit 9d0e7d5)
   :header-rows: 1

   * - level
     - total
     - internal
     - switching
     - leakage
     - clock
     - sequential
     - combinational
     - macro (estimate)
   * - hpm_slice
     - 270.5
     - 218.8
     - 9.0
     - 4.3
     - 6.2
     - 8.6
     - 6.4
     - 249.3
   * - hpm_copy
     - 78.6
     - 59.2
     - 3.9
     - 1.1
     - 2.6
     - 5.9
     - 3.0
     - 67.1
   * - hpm_top
     - 1,194.2
     - 19.4
     - 8.0
     - 0.3
     - 4.9
     - 9.5
     - 6.7
     - 1,173.3

Power comes from the activity of the testbench run test=workload (12,770.2 ns)
on the final netlist, in mode func at corner TT. The macro column is an
estimate, since the memories' power is the specification's estimate. A level
that holds hardened partitions counts each of them as a macro with the power
of its own run.

.. list-table:: Power of release 1.2 (mW, make signoff of commit 2b4ea70)
   :header-rows: 1

   * - level
     - total
     - internal
     - switching
     - leakage
     - clock
     - sequential
     - combinational
     - macro (estimate)
   * - hpm_slice
     - 270.5
     - 218.8
     - 9.0
     - 4.3
     - 6.2
     - 8.6
     - 6.4
     - 249.3
   * - hpm_copy
     - 78.6
     - 59.2
     - 3.9
     - 1.1
     - 2.6
     - 5.9
     - 3.0
     - 67.1
   * - hpm_top
     - 1,194.3
     - 19.4
     - 8.0
     - 0.3
     - 4.9
     - 9.5
     - 6.7
     - 1,173.3

