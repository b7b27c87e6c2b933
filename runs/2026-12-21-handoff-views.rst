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

Layout of commit 9794bf7
------------------------

Both targets ran again on the final layouts of commit 9794bf7 (top of 22:57, copy engine of 22:43, slice of
21:54), after the clock trunk, the denser grid of the top and the new partition budgets. ``make handoff
THREADS=4`` took 28 s at 23:02, and ``make handoff-compare THREADS=4`` 51 s, the hand-off build included.
The stamps were current, and the flat runs in ``build/handoff/flat`` gave the same summary as the flat
timing of 23:00 in ``build/flat`` (setup WNS 10.8 ps at SS, hold WNS 10.4 ps at FF).

::

   handoff_manifest: the inputs of 3 stamps are current
   pin_order: 1799 pins (967 north, 747 south, 83 west, 0 east) in build/handoff/hpm_top_pins.csv; 7 partitions and memories under obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9
   handoff_gds: build/hpm_top/final/hpm_top.gds has one top cell hpm_top, 406 of 410 masters drawn (364489 placements), partitions as in their own GDS; empty by allowance: fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
   handoff_manifest: 19 files, 504.8 MB, in build/handoff/manifest.tsv
   setup: the clock driver adds 4.5 ps late and 3.2 ps early ahead of the model
   hold: the clock driver adds 2.6 ps late and 1.9 ps early ahead of the model
   most optimistic port of the model: setup w_reg_wdata[20], +29.7 ps against flat timing
   liberty_vs_flat: the model is optimistic by more than 10.0 ps at setup w_reg_wdata[20]
   make: *** [Makefile:280: handoff-compare] Error 3

The outline is now 646.056 x 220.32 um, with ``clk`` in the middle of the south edge at x = 323.052 um.

.. list-table:: Model slack less flat slack, by port group (ps)
   :header-rows: 1

   * - ports
     - setup at SS, build of 20:22
     - setup at SS, commit 9794bf7
     - hold at FF, build of 20:22
     - hold at FF, commit 9794bf7
   * - records ``n_rec*_data``
     - +3.6 to +10.0
     - +1.0 to +8.4
     - -4.8 to -1.9
     - -3.7 to -0.5
   * - far read ``n_rd_req_ready``, ``n_rd_ret_*``
     - +3.5 to +20.2
     - +1.8 to +23.2
     - -10.1 to -4.9
     - -8.4 to -1.3
   * - ``s_wr_ready``, ``s_cmt_ack``
     - +6.7 to +7.5
     - -12.4 to +2.1
     - -5.2 to -4.6
     - -1.7 to -1.2
   * - register port inputs
     - +7.9 to +19.1
     - +7.9 to +29.7
     - -8.3 to -3.7
     - -9.9 to -2.8
   * - ``scan_in``
     - +5.5 to +14.8
     - +1.5 to +14.5
     - -5.3 to -1.9
     - -4.4 to +0.1
   * - every output
     - -10.5 to -2.2
     - -3.1 to +1.5
     - -0.6 to +4.5
     - -2.3 to +1.4

The outputs now agree within 3.1 ps, but the inputs still fail, in 9 buses at setup. The cause is the
driving cell. The constraints put a BUFx4 driver on every input, and flat timing holds its delay into the
port's load at the port itself, while ``top_ports.tsv`` gives the arrival before it and the comparison adds
it for the clock port only. The worst port shows it in a flat path report at SS::

   450.0  882.2 ^ input external delay
    25.6  907.8 ^ w_reg_wdata[20] (in)
   104.5 1012.3 ^ rebuffer6253/Y (BUFx5_ASAP7_75t_L)

The model gives ``w_reg_wdata[20]`` a pin capacitance of 28.3 fF, the wire to its first buffer. To measure
the driver at every input, a session that reads the design as ``flow/flat_timing.tcl`` does reported the
worst path from each input port at SS and at FF (``report_checks -from``, outside the repository, not
kept), and the driver's delay was taken from the port's line. At ``w_reg_wdata[21]`` the load in that
report (5.5 fF) equals the model's pin capacitance (5.48 fF), so a chip timer would add the same delay.

.. list-table:: Inputs, model slack less flat slack with the driver's delay taken off (ps)
   :header-rows: 1

   * - ports
     - driver at SS
     - setup at SS
     - driver at FF
     - hold at FF
   * - records ``n_rec*_data``
     - 1.1 to 9.8
     - -1.4 to +0.5
     - 0.4 to 4.2
     - -0.2 to +0.5
   * - far read ``n_rd_req_ready``, ``n_rd_ret_*``
     - 1.1 to 21.9
     - -3.4 to +3.0
     - 0.5 to 7.8
     - -2.2 to -0.2
   * - ``s_cmt_ack``
     - 1.1
     - +1.0
     - 0.4
     - -0.8
   * - ``s_wr_ready``
     - 2.2
     - -14.6
     - 1.0
     - -0.7
   * - register port inputs
     - 7.4 to 30.3
     - -5.5 to +4.1
     - 2.9 to 8.3
     - -2.1 to +1.5
   * - ``scan_in``
     - 1.1 to 15.7
     - -5.4 to +0.4
     - 0.4 to 5.9
     - -0.8 to +1.7

With the driver counted, no input is optimistic by more than 4.1 ps. ``s_wr_ready`` stays 14.6 ps
pessimistic at setup, and its flat worst path ends at the enable of a clock gate in the copy engine's
write skid buffer (``u_copy/u_writer.u_skid.u_spare_gate.u_icg``). That difference was not examined.

``make handoff-compare`` fails and stays a listed miss with the figures above. The tolerance was not
changed. The comparison must add, at each input, the driving cell's delay into the model's pin
capacitance, as a timer does. That needs the driver's timing view in ``scripts/liberty_vs_flat.py`` and a
failing case for it, and was not done here.

``scripts/handoff_budgets.py`` failed on this layout's ``build/flat/budgets.txt`` with exit 1, on the line
``56 partition pins have no timed path through them`` that the budgets report now ends with. The script
now passes over that line, and its failing case, run by hand with the command of ``make test-checks``,
still exits 1. The 56 pins are
bits ``[46:40]`` and ``[94:88]`` of each slice's ``rec_data``, which the slice does not use.

Not checked on this layout:

- The typical model, for which there is no flat run at TT.
- The models against the session that wrote them, which agreed within 1.7 ps on the build of 20:22.
- The clock at the port registers at TT, the sign-off port skew and slacks, the scan shift simulation,
  power and IR drop (sign-off command and ``make ir-grid``). These come from the release run of this
  commit.
