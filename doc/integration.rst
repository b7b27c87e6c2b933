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

Every figure below comes from the release run of release 1.3 (commit
e6663c8, 2026-12-24), unless its table or sentence names another release. The
port skew table and the power and IR-drop table are release 1.0's, and the
sentences beside them give release 1.3's figures.

The memories (register files and RAMs) have a typical timing view only, and
their timing at SS and FF is scaled from it (see Port budgets and timing at
the edges). Every timing figure below whose path passes through a memory is
an estimate and is marked as one.

Outline and pins
================

.. list-table:: Outline (release run of commit e6663c8)
   :header-rows: 1

   * - item
     - value
   * - size
     - 648.216 x 220.32 um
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

.. list-table:: Pin order (release run of commit e6663c8)
   :header-rows: 1
   :widths: 10 22 48 20

   * - edge
     - position (um)
     - ports, in order along the edge
     - neighbour
   * - north
     - 2.7 to 118.2
     - ``n_rec0_data[0]`` to ``[95]``, above slice 0
     - link 0
   * - north
     - 127.0 to 242.4
     - ``n_rec1_data[0]`` to ``[95]``, above slice 1
     - link 1
   * - north
     - 243.1 to 405.1
     - ``n_rd_req_addr``, ``n_rd_req_ready``, ``n_rd_req_tag``,
       ``n_rd_req_valid``, ``n_rd_ret_credit``, ``n_rd_ret_data``,
       ``n_rd_ret_poison``, ``n_rd_ret_tag``, ``n_rd_ret_valid``
     - far read request and return
   * - north
     - 405.8 to 521.2
     - ``n_rec2_data[0]`` to ``[95]``, above slice 2
     - link 2
   * - north
     - 530.0 to 645.5
     - ``n_rec3_data[0]`` to ``[95]``, above slice 3
     - link 3
   * - south
     - 6.3 to 239.0
     - ``scan_in`` and ``scan_out`` of chains 8 to 23, under slices 0 and 1
     - test
   * - south
     - 243.7 to 249.9
     - ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``, ``scan_en``,
       ``rst_n``
     - test and reset
   * - south
     - 251.5 to 396.7
     - ``s_wr_addr``, ``s_wr_data``, ``s_wr_ready``, ``s_wr_valid``,
       ``s_cmt_ack``, ``s_cmt_far_page``, ``s_cmt_near_frame``,
       ``s_cmt_req``, with ``clk`` at 324.1 and chains 40 to 47 between
       381.1 and 396.7
     - DDR5 controllers, clock
   * - south
     - 409.3 to 642.0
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

Several inputs carry the wire inside the macro in their pin capacitance. In
the slow model this reaches 24.7 fF on ``w_reg_wdata`` (bit 18), 21.0 fF on
``w_reg_addr``, 20.6 fF on ``n_rd_ret_data``, 16.2 fF on ``scan_in`` and
15.7 fF on ``scan_en``. The chip's drivers must be sized for these
loads.

Clock
=====

``clk`` is the memory controller's clock, half the 2.4 GHz DRAM clock, at
833 ps in mode ``func`` and 10 ns in mode ``shift``. Its pin is in the middle
of the south edge, at x = 324.108 um on M5, under the middle of the copy
engine. It is the only clock, and no clock is divided or generated inside.

The clock tree is built inside the macro. The pin's buffer is the root of a
trunk with three branches: west and east along the south strip to the slices'
clock pins (each in the middle of its slice's south edge), and north over the
copy engine to its clock pin (in the middle of its north edge) and to two
taps. One tap feeds the registers of the centre column, the other those of
the north strip. Each group is delayed to the slices'
mean arrival, as the Cleat-HPM specification, section Clock distribution,
describes.

.. list-table:: Clock arrival at the registers, by level (flat timing, release run of commit e6663c8, 2026-12-24)
   :header-rows: 1

   * - level
     - registers
     - SS mean (range) (ps)
     - FF mean (range) (ps)
   * - top
     - 7,218
     - 431.5 (350.9 to 453.1)
     - 284.6 (221.4 to 311.4)
   * - each slice
     - 12,785
     - 432.5 to 433.9 (335.7 to 452.8)
     - 305.5 to 306.7 (224.7 to 323.4)
   * - copy engine
     - 7,171
     - 441.0 (423.9 to 456.1)
     - 289.0 (264.7 to 300.1)
   * - whole engine
     - 65,529
     - 434.0 (335.7 to 456.1)
     - 302.0 (221.4 to 323.4)

The spare flops have their clock pins tied and see no clock, so the table
leaves them out.

The registers behind a clock gate have a mean arrival of their own. The table
below gives, for each gate of the top and for the worst gate of each
partition, the mean arrival of its registers less the mean of the
free-running registers of the same level. A negative offset is early.

.. list-table:: Gated against free-running registers (flat timing, release run of commit e6663c8, 2026-12-24)
   :header-rows: 1

   * - level
     - gate
     - registers
     - offset at SS (ps)
     - offset at FF (ps)
   * - top
     - ``u_free.u_free_gate.u_icg``
     - 120
     - +7.9
     - +11.9
   * - top
     - ``u_heap.u_heap_gate.u_icg``
     - 529
     - -15.1
     - -12.7
   * - top
     - ``u_regs.u_regfile_gate.u_icg``
     - 389
     - -40.1
     - -29.9
   * - copy engine
     - ``gen_slot[0].u_slot.u_state_gate.u_icg``, worst at SS
     - 143
     - +13.1
     - not the worst, not listed
   * - copy engine
     - ``g_return[0].u_return_gate.u_icg``, worst at FF
     - 64
     - not the worst, not listed
     - +10.4
   * - each slice
     - ``g_row[3].u_row.g_bank[1].u_bank.u_pending_gate.u_icg``, worst at SS
       and at FF
     - 74
     - +26.8
     - +21.8

These offsets lie inside the macro, and flat timing and the final timing of
each level meet setup and hold with them, so the integrator has nothing to do.
The register file's gate of the top is the farthest from the free-running
mean, 40.1 ps early at SS, because the top's gates are placed at the tree step
and not moved after the routed balance.

The table below gives the clock at the port registers, from the ``clk`` pin to
their clock pins. They are taken as the 457 registers that take a record or
register-port input, or drive the register port's read data, through buffers
and inverters only: 376 record registers of the north strip and 81 of the
register port. The top's final stage gives the same arrivals at SS as flat
timing.

.. list-table:: Clock at the port registers (flat timing, release run of commit e6663c8, 2026-12-24)
   :header-rows: 1

   * - corner
     - mean insertion delay (ps)
     - range (ps)
     - skew (ps)
     - limit (ps)
   * - SS
     - 444.1
     - 413.5 to 453.1
     - 39.6
     - 41.65
   * - FF
     - 302.1
     - 271.9 to 311.4
     - 39.5
     - 41.65

The records' registers alone span 39.6 ps at SS and the register port's
19.1 ps. One record register sets the early end of the range
(``g_ingress[3].u_ingress.record_b[46]``, 413.5 ps at SS). Without it the
records span 15.7 ps. The limit is 5% of the period. Flat timing runs at SS and FF only,
so there is no flat figure at TT.

The sign-off check of the top's clocks takes its own set of 483 port
registers, and gives the largest offset of a port register from their mean
arrival at every corner. The table below is release 1.0's. In release 1.3
the check passes at the top with a port skew of 31.4 ps.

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

In release 1.0 the check passed at every corner, in modes ``func`` and
``shift``, and the clock slew at TT was 29.0 ps at most (limit 60 ps).

The timing models hold the insertion delay in their arcs, counted from the
``clk`` pin. The clock pin is not driven in the models, so the chip's clock
driver adds its own delay ahead of every arc. In the model comparison of
release run of commit e6663c8, 2026-12-24 the constraints' BUFx4 driver added 4.3 ps at SS and 2.5 ps at FF (late
edge).

Reset
=====

``rst_n`` is on the south edge at x = 249.872 um on M7. It is asynchronous at
the pin and reaches only the first stage of a two-flop synchronizer. ``clk``
must run while ``rst_n`` is low, and ``rst_n`` must stay low for at least 8
cycles. The five valid, request, acknowledge and credit outputs
(``n_rd_req_valid``, ``n_rd_ret_credit``, ``s_wr_valid``, ``s_cmt_req`` and
``w_reg_ack``) are gated by reset registers behind the synchronizer. They fall
just after the third rising edge of ``clk`` after the pin falls, or the fourth
when the fall comes too close to the first edge for the synchronizer's first
stage to take it, and transfers completed up to that edge are normal. The top
leaves reset in cycle 3 after the pin rises and the partitions in cycle 4, as
the interface specification, section Reset, gives them.

After a reset the engine issues no far read for a drain time of
``DRAIN_CYCLES`` cycles (reset value 4,096), so that no read issued before
the reset can return to a reused tag. The first far read comes in cycle
6 + ``DRAIN_CYCLES``, cycle 4,102 with the reset value. The link must deliver
every read issued before a reset within the drain time after it. A return
inside the window is dropped and credited.

The only timing exceptions on ``rst_n`` cover its one path, into the
synchronizer's first stage, which is asynchronous. That path is bounded to
one period (833 ps, without the clock's latency) and has no hold check. The
gated outputs are timed as ordinary register-to-output paths against the port
budgets.

Port budgets and timing at the edges
====================================

Each port budget is the external delay on the chip's side, counted from the
mean clock arrival at the engine's port registers. A north input may
therefore reach its pin up to 375 ps after that mean arrival, which the
constraints place 431.7 ps after the edge at the ``clk`` pin at SS in flat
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
the top's constraints, in both modes. Setup is checked at SS, and hold at SS
and at FF. Every path meets.

The memories have a typical timing view only. Every level's constraints
derate them by 1.69 late and 0.63 early on delays, 1.69 on setup checks and
1.00 on hold checks, and flat timing applies 1.69 to their hold checks at SS.
The Cleat-HPM specification derives these figures in section Timing,
subsection Memory derates. A slack whose path passes through a memory rests
on that scaling and is an estimate. No memory lies on the paths of the ports
or of the partition boundaries, whose combinational logic ends at flops and
pins on both sides.

.. list-table:: Flat timing by mode (release run of commit e6663c8, 2026-12-24, figures through a memory are estimates)
   :header-rows: 1
   :widths: 10 10 10 14 56

   * - mode
     - check
     - corner
     - WNS (ps)
     - worst path
   * - ``func``
     - setup
     - SS
     - 30.7
     - ``n_rec2_data[67]`` to ``g_ingress[2].u_ingress.record_b[19]``
   * - ``func``
     - hold
     - SS
     - 27.8
     - ``u_copy/u_writer.u_skid.head[168]`` to
       ``u_copy/u_writer.u_skid.spare[129]``
   * - ``func``
     - hold
     - FF
     - 10.2
     - ``u_copy/u_writer.u_skid.head[568]`` to
       ``u_copy/u_writer.read_tag[0]``, a scan chain hop
   * - ``shift``
     - setup
     - SS
     - 789.6
     - ``rst_n`` to ``u_rst_sync.stage1``, under its one-period bound
   * - ``shift``
     - hold
     - SS
     - 27.8
     - the same as in mode ``func``
   * - ``shift``
     - hold
     - FF
     - 10.2
     - the same as in mode ``func``

None of these worst paths passes through a memory. The worst path through a
memory starts at the read data of the heap RAM
(``u_heap.u_heap_ram.u_macro/rd_out[41]``, to ``u_heap.decided_move``) and
meets setup at SS with 56.9 ps, an estimate. The worst path into a memory
ends at its write data (``wd_in[30]``) with 74.8 ps.

In mode ``shift`` the paths of the clock meet setup with 5,597.0 ps or more
at SS, at ``scan_in[28]`` into slice 2's chain. The hold paths and their
slacks are the same in both modes. Setup at FF has more slack, 165.9 ps in
mode ``func`` (``u_west.pin_rdata[11]`` to ``w_reg_rdata[11]``) and 811.0 ps
in mode ``shift`` (``rst_n``).

The worst flat slack at the ports of each group is below. Every port meets
its budget. The least slack is 30.7 ps, on setup at SS at the records of
link 2 (``n_rec2_data[67]``). At FF the least is 12.1 ps, on hold at the
copy engine's scan output ``scan_out[47]``.

.. list-table:: Worst flat slack at the ports (release run of commit e6663c8)
   :header-rows: 1

   * - ports
     - setup at SS, inputs (ps)
     - setup at SS, outputs (ps)
     - hold at SS, inputs (ps)
     - hold at SS, outputs (ps)
     - hold at FF, inputs (ps)
     - hold at FF, outputs (ps)
   * - north records ``n_rec*_data``
     - 30.7
     -
     - 68.4
     -
     - 42.7
     -
   * - north far read ``n_rd_*``
     - 93.3
     - 77.5
     - 60.4
     - 122.2
     - 40.0
     - 39.1
   * - south ``s_*``
     - 47.6
     - 100.5
     - 99.4
     - 106.0
     - 56.0
     - 22.3
   * - west ``w_*``
     - 31.3
     - 50.1
     - 56.2
     - 144.8
     - 42.6
     - 49.5
   * - scan in mode ``func``
     - 89.6
     - 66.2
     - 56.2
     - 94.2
     - 33.7
     - 12.1
   * - scan in mode ``shift``
     - 5,597.0
     - 5,683.2
     - 56.2
     - 94.2
     - 33.7
     - 12.1

The sign-off of each level times its own netlist, the top with the
partitions' timing models. Every level meets setup and hold at every corner
in both modes. Paths through a memory are estimates.

.. list-table:: Sign-off slacks (release run of commit e6663c8)
   :header-rows: 1

   * - level
     - mode
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - verdict of the level
   * - ``hpm_slice``
     - ``func``
     - 54.4
     - 8.1
     - pass
   * - ``hpm_slice``
     - ``shift``
     - 5,559.2
     - 8.1
     - pass
   * - ``hpm_copy``
     - ``func``
     - 12.2
     - 10.3
     - pass
   * - ``hpm_copy``
     - ``shift``
     - 5,589.2
     - 10.3
     - pass
   * - ``hpm_top``
     - ``func``
     - 29.6
     - 12.3
     - open (IR drop, see Power)
   * - ``hpm_top``
     - ``shift``
     - 789.9
     - 12.3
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

Every port's top side lies within its budget, by 34.6 ps at least
(``cmt_far_page`` of the copy engine), and every boundary path meets with
47.6 ps or more of flat slack (``wr_ready`` of the copy engine). The top's
flow holds its side of each partition port to the budget from placement on,
about 10 ps tighter than flat timing counts it (Cleat-HPM specification,
section Partition budgets).

The table is written by ``scripts/handoff_budgets.py`` from the budgets
report of flat timing. ``make flat-timing`` writes it as
``build/flat/budgets.txt`` for the layouts without spare cells, and
``make spare-flat-timing`` as ``build/spare/flat/budgets.txt`` for the
released layouts, which the table below comes from. It must be written again
after each new flat run::

   python3 scripts/handoff_budgets.py build/spare/flat/budgets.txt doc/integration.rst --run "RUN"

.. partition budgets table: written by scripts/handoff_budgets.py, do not edit by hand

.. list-table:: Partition budgets against flat timing at SS (release run of commit e6663c8)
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
     - 209.7
     - 515
     - 305.3
     - 366.2
     - 395
   * - ``hpm_copy``
     - input
     - ``cfg_pass_limit``
     - 167.5
     - 515
     - 347.5
     - 409.9
     - 375
   * - ``hpm_copy``
     - input
     - ``cfg_rd_addr``
     - 207.2
     - 515
     - 307.8
     - 358.1
     - 390
   * - ``hpm_copy``
     - input
     - ``cmt_ack``
     - 344.4
     - 410
     - 65.6
     - 161.8
     - 430
   * - ``hpm_copy``
     - input
     - ``desc_data``
     - 142.3
     - 515
     - 372.7
     - 439.5
     - 365
   * - ``hpm_copy``
     - input
     - ``desc_valid``
     - 183.7
     - 515
     - 331.3
     - 393.9
     - 385
   * - ``hpm_copy``
     - input
     - ``rd_req_ready``
     - 457.6
     - 575
     - 117.4
     - 93.3
     - 505
   * - ``hpm_copy``
     - input
     - ``rd_ret_data``
     - 457.1
     - 575
     - 117.9
     - 109.0
     - 515
   * - ``hpm_copy``
     - input
     - ``rd_ret_poison``
     - 466.2
     - 575
     - 108.8
     - 139.2
     - 540
   * - ``hpm_copy``
     - input
     - ``rd_ret_tag``
     - 469.6
     - 575
     - 105.4
     - 118.5
     - 530
   * - ``hpm_copy``
     - input
     - ``rd_ret_valid``
     - 468.7
     - 575
     - 106.3
     - 114.3
     - 530
   * - ``hpm_copy``
     - input
     - ``rst_n``
     - 128.3
     - 515
     - 386.7
     - 469.1
     - 365
   * - ``hpm_copy``
     - input
     - ``snp_line``
     - 319.6
     - 505
     - 185.4
     - 252.0
     - 450
   * - ``hpm_copy``
     - input
     - ``snp_page``
     - 328.7
     - 505
     - 176.3
     - 230.2
     - 445
   * - ``hpm_copy``
     - input
     - ``snp_valid``
     - 304.2
     - 505
     - 200.8
     - 300.7
     - 455
   * - ``hpm_copy``
     - input
     - ``wr_ready``
     - 344.6
     - 410
     - 65.4
     - 47.6
     - 370
   * - ``hpm_copy``
     - output
     - ``act_page``
     - 471.0
     - 585
     - 114.0
     - 224.1
     - 585
   * - ``hpm_copy``
     - output
     - ``act_valid``
     - 432.7
     - 585
     - 152.3
     - 208.5
     - 540
   * - ``hpm_copy``
     - output
     - ``cmt_far_page``
     - 540.4
     - 575
     - 34.6
     - 100.5
     - 595
   * - ``hpm_copy``
     - output
     - ``cmt_near_frame``
     - 444.8
     - 575
     - 130.2
     - 187.8
     - 540
   * - ``hpm_copy``
     - output
     - ``cmt_req``
     - 487.6
     - 575
     - 87.4
     - 140.3
     - 560
   * - ``hpm_copy``
     - output
     - ``desc_ready``
     - 297.2
     - 425
     - 127.8
     - 305.8
     - 455
   * - ``hpm_copy``
     - output
     - ``free_frame``
     - 284.9
     - 585
     - 300.1
     - 418.3
     - 495
   * - ``hpm_copy``
     - output
     - ``free_valid``
     - 476.3
     - 585
     - 108.7
     - 199.9
     - 580
   * - ``hpm_copy``
     - output
     - ``rd_req_addr``
     - 568.6
     - 635
     - 66.4
     - 77.5
     - 610
   * - ``hpm_copy``
     - output
     - ``rd_req_tag``
     - 550.2
     - 635
     - 84.8
     - 113.4
     - 610
   * - ``hpm_copy``
     - output
     - ``rd_req_valid``
     - 525.1
     - 635
     - 109.9
     - 127.1
     - 590
   * - ``hpm_copy``
     - output
     - ``rd_ret_credit``
     - 537.1
     - 635
     - 97.9
     - 137.1
     - 610
   * - ``hpm_copy``
     - output
     - ``sts_rdata``
     - 253.4
     - 425
     - 171.6
     - 398.6
     - 455
   * - ``hpm_copy``
     - output
     - ``wr_addr``
     - 453.0
     - 575
     - 122.0
     - 179.5
     - 545
   * - ``hpm_copy``
     - output
     - ``wr_data``
     - 445.0
     - 575
     - 130.0
     - 177.1
     - 535
   * - ``hpm_copy``
     - output
     - ``wr_valid``
     - 474.3
     - 575
     - 100.7
     - 154.8
     - 555
   * - ``hpm_slice``
     - input
     - ``cfg_addr``
     - 245.5
     - 485
     - 239.5
     - 290.4
     - 395
   * - ``hpm_slice``
     - input
     - ``cfg_epoch``
     - 230.1
     - 485
     - 254.9
     - 313.5
     - 390
   * - ``hpm_slice``
     - input
     - ``cfg_rd_addr``
     - 227.9
     - 485
     - 257.1
     - 287.3
     - 375
   * - ``hpm_slice``
     - input
     - ``cfg_track_en``
     - 222.7
     - 485
     - 262.3
     - 321.5
     - 385
   * - ``hpm_slice``
     - input
     - ``cfg_wdata``
     - 254.6
     - 485
     - 230.4
     - 263.1
     - 390
   * - ``hpm_slice``
     - input
     - ``cfg_write``
     - 204.0
     - 485
     - 281.0
     - 320.9
     - 365
   * - ``hpm_slice``
     - input
     - ``rec_data``
     - 269.8
     - 485
     - 215.2
     - 266.0
     - 405
   * - ``hpm_slice``
     - input
     - ``rpt_ready``
     - 218.8
     - 333
     - 114.2
     - 158.7
     - 300
   * - ``hpm_slice``
     - input
     - ``rst_n``
     - 222.5
     - 485
     - 262.5
     - 344.8
     - 395
   * - ``hpm_slice``
     - output
     - ``rpt_data``
     - 502.5
     - 595
     - 92.5
     - 177.7
     - 595
   * - ``hpm_slice``
     - output
     - ``rpt_valid``
     - 392.0
     - 595
     - 203.0
     - 278.2
     - 535
   * - ``hpm_slice``
     - output
     - ``sts_rdata``
     - 522.1
     - 620
     - 97.9
     - 191.0
     - 620

.. end of the partition budgets table

Power
=====

The macro's supplies are ``VDD`` and ``VSS``, on M9 straps that run north to
south over the whole height. Each partition has its own grid up to its top
layer, with its supply pins there (M5 in a slice, M6 in the copy engine). The
top's M6 straps meet the slices' pins and its M7 straps the copy engine's.

.. list-table:: Top power grid, per rail (flow settings of the top, release run of commit e6663c8, 2026-12-24)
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
drops add. A partition may drop 0.75% and the top 2.25%. The power and IR-drop
figures below are release 1.0's. Release 1.3's are 270.1 mW and 0.543% for a
slice, 78.7 mW and 0.658% for the copy engine, and 1,193.7 mW for the top with
its partitions, whose grid analysis reads 1.62% (VDD) and 2.17% (VSS) at the
top and 2.17% and 2.68% flat. Every one of them is an estimate, because the
SRAM power rests on the specification's estimates for abstract models.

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
figure counts each partition with the power of its own run, and in release
1.0 174.0 mW of the 1,194.1 mW were the SRAM estimates.

The sign-off command feeds each partition's whole current into the top's
grid along one line across the partition's middle, whereas the partition
draws it over its supply pins under the top's straps. In release 1.0 it
therefore read 9.2% (64.4 mV, at slice 3) on ``VDD`` and 8.7% (60.7 mV, at
slice 1) on ``VSS``, and its IR check of the top stayed open. ``make
ir-grid`` stands in. It solves the top's grid with each partition drawing its
current over its own pin shapes, and adds the partitions' own drops for the
flat figure. In release 1.0 its worst drops lay at the slices' pins on the
south edge (``VDD`` 11.4 mV at slice 2, ``VSS`` 13.9 mV at slice 0), and
every figure was within its limit.

Scan
====

The engine has 48 scan chains, with ``scan_en`` held at 1 in mode ``shift``
and at 0 in mode ``func``. The chains shift at 100 MHz. The top's two reset
synchronizer flops stay out of the chains, so that each stage feeds only the
next.

.. list-table:: Scan chains (scan shift simulation and abstract, release run of commit e6663c8, 2026-12-24)
   :header-rows: 1

   * - chains
     - level
     - flops per chain
     - pins
   * - 0 to 7
     - the top's own
     - 901 to 902
     - south, between 243.7 and 249.2 um
   * - 8 + 8i to 15 + 8i
     - slice i
     - 1,594 to 1,595
     - south, under the slice
   * - 40 to 47
     - copy engine
     - 895 to 896
     - south, under the copy engine, between 381.1 and 396.7 um

No chain holds more than 2,000 flops. The scan shift simulation of the
released layouts (``make spare-scan``) shifted a walking one through every
chain of the top in 3,222 cycles at 10 ns, with no mismatch. In flat timing of
mode ``shift`` the scan ports meet setup with 5,597.0 ps or more at SS and
hold with 56.2 ps or more at SS and 12.1 ps or more at FF (see Port budgets
and timing at the edges).

In mode ``func`` the scan inputs into the partitions have a setup false path,
because with ``scan_en`` low they reach no flop's state. The timing model
leaves that exception out, so it holds setup arcs on ``scan_in[8]`` to
``[47]`` that mode ``func`` does not need.

Hand-off views
==============

``make handoff`` builds the views into ``build/spare/handoff`` from the final
databases of the three levels, with their spare cells. It first checks that
the partitions' timing views and the top's final database were made from the
current final databases, and it stops if they were not.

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

.. list-table:: Model slack less flat slack (model comparison, release run of commit e6663c8, 2026-12-24)
   :header-rows: 1

   * - ports
     - setup at SS (ps)
     - hold at FF (ps)
   * - records ``n_rec*_data``, into the top's registers
     - -2.0 to +0.3
     - 0.0 to +0.9
   * - far read inputs ``n_rd_req_ready`` and ``n_rd_ret_*``, into the copy
       engine
     - -31.0 to +0.8
     - -0.5 to +4.5
   * - ``s_wr_ready`` and ``s_cmt_ack``, into the copy engine
     - -14.3 to +0.7
     - -0.5
   * - register port ``w_*`` inputs, into the top's registers
     - -6.4 to -0.1
     - +0.8 to +5.5
   * - ``scan_in`` in mode ``func`` (the top's 8 chains at setup, all 48 at
       hold)
     - -9.1 to +0.3
     - -0.6 to +5.3
   * - every output
     - -3.0 to +2.3
     - -2.9 to +1.2

A positive figure means that the model is more optimistic than flat timing.
``rst_n``, whose only path is the asynchronous one into the synchronizer, and
``scan_en``, which flat timing leaves untimed, are not compared. ``make
handoff-compare`` passed. The most optimistic port is ``w_reg_wdata[11]`` at
hold, by 5.5 ps.

Inputs with a long wire inside the macro, such as ``n_rd_ret_data`` and
``w_reg_wdata`` with up to 21.2 fF of pin capacitance, read pessimistic at
setup and slightly optimistic at hold. The model lumps the internal wire into
the pin capacitance, so a timer sees more load on the driver than the
effective capacitance that flat timing uses, and the input arrives later.

Releases 1.1 to 1.3
===================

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

.. list-table:: Power of release 1.3 (mW, make signoff of commit e6663c8)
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
     - 270.1
     - 218.5
     - 8.9
     - 4.3
     - 5.9
     - 8.6
     - 6.3
     - 249.3
   * - hpm_copy
     - 78.7
     - 59.3
     - 3.9
     - 1.1
     - 2.6
     - 5.9
     - 3.1
     - 67.1
   * - hpm_top
     - 1,193.7
     - 20.3
     - 8.1
     - 0.3
     - 5.2
     - 9.4
     - 7.4
     - 1,171.6

Release 1.3 lays every level out again from patched sources with new
constraints, and then adds the spare cell groups as release 1.2 did: 45 in
each slice, 20 in the copy engine and 81 in the top's own area. For the
integrator it changes three things:

* ``rst_n`` reaches only the reset synchronizer. The outputs
  ``n_rd_req_valid``, ``n_rd_ret_credit``, ``s_wr_valid``, ``s_cmt_req`` and
  ``w_reg_ack`` are gated by reset registers behind it (see Reset), so flat
  timing no longer has a path from ``rst_n`` to an output.
* ``STATUS`` bit 27, which is 1 while the drain window after a reset is open,
  has a closed flag beside the top's count. Once the window closes, because
  the count reaches ``DRAIN_CYCLES`` or a write brings ``DRAIN_CYCLES`` to the
  count or below, the bit reads 0 until the next reset. A larger
  ``DRAIN_CYCLES`` written after the close does not reopen the window (see
  the interface specification, register ``STATUS``).
* The memories are derated in every level's constraints, and every timing
  figure through a memory is an estimate (see Port budgets and timing at the
  edges).

The ports, the pin order and layers and the clock are unchanged. The outline
is 2.16 um wider than in release 1.0 (648.216 x 220.32 um), so the pins of
the north and south edges lie at new positions, which Outline and pins gives.
