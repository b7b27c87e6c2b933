Hand-off views and the top's timing model against flat timing
=============================================================

``make handoff`` built the hand-off folder from the final databases of the three levels (top of 16:54,
slice of 15:55, copy engine rewritten at 19:11 with the bytes that its views were made from). Its first
step compares the hashes that the partitions' views and the top's final stage recorded with the current
final databases, and all three stamps were current. It took 43 s on 4 threads at 20:15, and 75 s at
20:22 beside other jobs, with identical files. ``make handoff-compare`` then ran flat timing at both
corners into ``build/handoff/flat`` (18 s a corner on the idle machine) and compared the models with it.

::

   handoff_manifest: the inputs of 3 stamps are current
   pin_order: 1799 pins (967 north, 747 south, 83 west, 0 east) in build/handoff/hpm_top_pins.csv; 7 partitions and memories under obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9
   handoff_gds: build/hpm_top/final/hpm_top.gds has one top cell hpm_top, 413 of 417 masters drawn (367744 placements), partitions as in their own GDS; empty by allowance: fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
   handoff_manifest: 19 files, 505.0 MB, in build/handoff/manifest.tsv

The top's final GDS was already merged, with one top cell, so it was copied. Its SHA-256 equals that of
the GDS that passed DRC and LVS in the whole sign-off run of the top at 17:56. The abstract and the three
timing models were read back by OpenROAD without a warning, and the written constraints of mode func
read back on the top's own netlist and parasitics with a setup WNS of -28.3 ps at SS (the sign-off run
had -27.7 ps). The kit's extraction rules hold one density model, so each level has one SPEF for all
corners, and the hand-off README says so.

The flat runs repeat flat-3 exactly (setup WNS -47.8 ps at SS, hold WNS -8.2 ps at FF, the same
partition-pin figures), with two additions to ``flow/flat_timing.tcl``: ``top_ports.tsv``, each top port
with its arrival, slack and slew, and the clock's arrival at the first loads of its port in
``summary.txt``.

Model check and its corrections
-------------------------------

Before comparing with flat timing, the slow and fast models were compared with a session like the one
that wrote them (the top with the partitions' views, the same constraints). Their input arcs agreed
within 0.05 ps at once. The outputs did not, for two reasons. The clock-to-output arcs hold no on-chip
variation, while the session's arrival carries the 5% late derate. With the derates set to 1 in the
session, the outputs agreed within 6.3 ps except the register port's (22.4 ps). ``w_reg_ack`` drives
12.0 fF of wire inside the macro, which the model puts in the pin's capacitance and the first index of
its tables' load, so the load is the external 5 fF plus the pin's own. The comparison applies the chip's
derate to the output arcs and counts the pin's capacitance, as a timer does.

.. list-table:: Model slack less the slack of the session that wrote it, outputs (ps)
   :header-rows: 1

   * - comparison
     - setup at SS
     - hold at FF
   * - arcs as written, load 5 fF
     - +40.4 to +68.8
     - +10.6 to +26.8
   * - with the 5% derate on the arcs
     - -1.2 to +23.6 (``w_reg_ack``)
     - -14.7 to -0.2
   * - with the derate and the pin's capacitance
     - -1.7 to -0.3
     - -0.5 to 0.0

The flat run drives the clock port through the constraints' BUFx4 driving cell, which the models leave
out. Its delay, the flat run's clock arrival at the first tree buffer less the model session's, is 14.9
ps late and 12.8 ps early at SS, and 6.8 and 6.0 ps at FF. The comparison puts it ahead of every arc.
A trial flat run at SS with no driving cell on the clock port, not kept, gave the inputs +0.9 to +17.5
ps and the outputs -8.0 to +0.3 ps, so the driver explains little of the inputs' difference below.

Against flat timing
-------------------

.. list-table:: Model slack less flat slack, by port group (ps)
   :header-rows: 1

   * - ports
     - setup at SS
     - hold at FF
   * - records ``n_rec*_data``
     - +3.6 to +10.0
     - -4.8 to -1.9
   * - far read ``n_rd_req_ready``, ``n_rd_ret_*``
     - +3.5 to +20.2
     - -10.1 to -4.9
   * - ``s_wr_ready``, ``s_cmt_ack``
     - +6.7 to +7.5
     - -5.2 to -4.6
   * - register port inputs
     - +7.9 to +19.1
     - -8.3 to -3.7
   * - ``scan_in`` (the top's 8 chains at setup, all 48 at hold)
     - +5.5 to +14.8
     - -5.3 to -1.9
   * - every output
     - -10.5 to -2.2
     - -0.6 to +4.5

::

   most optimistic port of the model: setup n_rd_ret_data[170], +20.2 ps against flat timing
   liberty_vs_flat: the model is optimistic by more than 10.0 ps at setup n_rd_ret_data[170]
   make: *** [Makefile:273: handoff-compare] Error 3

``make handoff-compare`` fails, because the model is optimistic by more than the 10 ps of the clock's
hold uncertainty in 7 port groups at setup (the read return, the register port's address and write
data, and the top's scan inputs). The cause is not decomposed port by port. The top's own clock
tree has the same latency in flat timing as in the top's final stage (764.8 ps at
``u_west.edge_wdata[8]``), and the models do not depend on the register that the constraints take as
the mean clock arrival (a model written with plain clock-referenced delays had identical arcs). The
largest figures are at the read-return inputs, where flat timing times the copy engine's own registers
and clock tree and the model the engine's timing view. The failure stands as a listed miss until the
figures are taken again on the layouts after the clock-tree rework.

Not checked
-----------

- The typical model was not compared, since there is no flat run at TT.
- No chip-level timer ran the models. The comparison evaluates the arcs in the script at the flat run's
  slews and loads.
- The model leaves out the functional-mode false path from ``scan_in`` into the partitions' scan pins,
  so ``scan_in[8]`` to ``[47]`` carry setup arcs that mode func does not need. ``rst_n`` carries a
  setup arc for its one-period bound.
- The memories have no drawn layout in the kit and are empty cells in the GDS.
- The top's static IR drop and the flat sum are not measured (see the sign-off run of 17:56).
