Release 1.0
===========

Release 1.0 is commit 709aed7. Every figure below comes from one ``make signoff THREADS=8`` in a clean
checkout of that commit with an empty build folder, started 2026-12-22 02:30 and ended 03:41 (1 h 11 min,
6.3 cores on average, 11.3 GB at most). It built every level from synthesis to GDS, ran the whole
sign-off of the slice, the copy engine and the top with ``--record``, and then the project's own checks,
flat timing in both modes, the clock report and the grid IR analysis. ``make handoff handoff-compare``
followed in the same checkout (44 s). The commits after 709aed7 change only documents and run records.

The final GDS of each level is byte-identical (sha256) to that of the first cut (run record "Release 1.0,
first cut", commit c2369f3), whose figures were made over two commits. The commits between them rewrote
the flow's comments, so every stage ran again, and the layouts came out the same. The whole runs wrote
the same figures into runs/signoff.csv, which is therefore unchanged.

.. list-table:: Final GDS digests of release 1.0 (sha256)
   :header-rows: 1
   :widths: 20 80

   * - file
     - sha256
   * - hpm_slice.gds
     - 6a79bc8e5670bea30c84dfbb39b4d1e157130cbfd3d47c39ded0672c4530cfe8
   * - hpm_copy.gds
     - 6e9c2ce2229f7acc7cfd5ca8aebd4d1e4d525d516a5e2f123eea3f4b1c705bf8
   * - hpm_top.gds
     - d75020cbc4d7a25b3e93e34f2c6a3b3e5ac1072b14416a6ae5b24ecde372a217

The same three digests came from a rebuild of the layouts of commit 3a60198 from an empty build on
2026-12-22 (``make hpm_slice hpm_copy`` and ``make hpm_top``, THREADS=8); that rebuild ran no sign-off.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS hpm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hpm_copy: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN hpm_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  ir           0 of 2 items passed, 562 s
           fail drop/VDD: 9.2019 % (at most 2.25), 64.4 mV at u_slice3 (586.164, 107.46) [open: tool: ...]
           fail drop/VSS: 8.6686 % (at most 2.25), 60.7 mV at u_slice1 (183.396, 107.464) [open: tool: ...]

The top's checks in that run, in the order they ended:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 21 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  design       14 of 14 items passed, 43 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 80 s
   PASS  bench        12 of 12 items passed, 213 s
   PASS  parasitics   3 of 3 items passed, 229 s
   PASS  electrical   13 of 13 items passed, 230 s
   PASS  slack        36 of 36 items passed, 234 s
   PASS  crossings    4 of 4 items passed, 235 s
   PASS  corners      11 of 11 items passed, 239 s
   PASS  power        3 of 3 items passed, 333 s
   PASS  coverage     3 of 3 items passed, 390 s
   PASS  rtl          6 of 6 items passed, 423 s
   PASS  routing      6 of 6 items passed, 463 s
   PASS  macros       19 of 19 items passed, 481 s
   PASS  gatesim      18 of 18 items passed, 502 s
   PASS  lvs          7 of 7 items passed, 557 s
   OPEN  ir           0 of 2 items passed, 562 s
   PASS  clocks       10 of 10 items passed, 655 s
   PASS  exceptions   3 of 3 items passed, 655 s
   PASS  constrained  19 of 19 items passed, 655 s
   PASS  sdc          22 of 22 items passed, 656 s
   PASS  mutants      2 of 2 items passed, 1559 s
   PASS  drc          3 of 3 items passed, 1695 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared

The top's IR items stay open in signoff/pending as a fault of the command, which feeds each partition's
whole current into the top's grid along one line across the partition's middle (y = 107.46 um above). The
same command (1.6d) read the same figures when its IR check was run again on the first cut's layout
earlier the same day. The project's grid analysis stands in and passes (below).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - copy engine
     - top
   * - setup slack, every mode, SS (ps)
     - +49.7
     - +15.5
     - +20.8
   * - hold slack, every mode, FF (ps)
     - +11.0
     - +9.7
     - +9.5
   * - clock latency, own registers, SS (ps)
     - 281
     - 160
     - 399
   * - port-register skew (ps, limit 41.65)
     - 22.7
     - 18.3
     - 12.2
   * - clock slew at typical (ps, limit 60)
     - 33.3
     - 34.8
     - 29.0
   * - power on the workload (mW, SRAM power estimated)
     - 270.5
     - 78.6
     - 1,194.1 with the partitions
   * - static IR drop by the command
     - 0.528%
     - 0.622%
     - 9.2% / 8.7% (lumped, open)
   * - logic cells at synthesis / placed at the end
     - 66,746 / 79,891
     - 31,550 / 42,622
     - 27,862 / 38,997
   * - die (um2)
     - 23,823.7
     - 9,690.7
     - 142,339.1 (646.056 x 220.32, 2.93:1)
   * - mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
     - 28 of 30 / 19 of 20
   * - coverage, lines / branches
     - 98.9% / 96.2%
     - 99.4% / 97.1%
     - 98.8% / 96.3%
   * - RTL simulation of the testbench (s)
     - 15.3
     - 15.5
     - 14.7

The engine has 326,396 logic cells at synthesis (4 x 66,746 + 31,550 + 27,862) and 138 memories.

Own checks of the same run
--------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, mode func, SS
     - setup WNS +10.8 ps, hold +23.2 ps
   * - flat timing, mode func, FF
     - setup +135.6 ps, hold WNS +10.4 ps
   * - flat timing, mode shift
     - setup WNS +59.9 ps at SS, hold WNS +10.4 ps at FF
   * - partition budgets against flat timing
     - every top side within its budget; least margin 38.5 ps (``free_valid``), least flat slack through a
       partition pin 79.0 ps (``rd_ret_tag``)
   * - clock report, flat mean register arrival
     - 431.2 ps at SS, 294.9 ps at FF (739.0 and 440.3 with the stock tree)
   * - clock gates against free-running registers, SS
     - top: worst gate 17.5 ps early (``u_free``, 120 registers); copy engine 13.9 ps early; slices 32.6 ps
       late (one gate of 64 registers in each slice)
   * - grid IR analysis (make ir-grid), top / flat
     - VDD 1.628% / 2.156%, VSS 1.989% / 2.489% (limits 2.25% / 3%); pass
   * - scan shift (make scan)
     - slice 8 chains, copy engine 8, top 48 (longest 1,594 flops): every chain shifts, 0 mismatches
   * - four-state reset (make xcheck)
     - PASS, 3,007 cycles
   * - bench figures (make figures)
     - 8 records per cycle, 1 line per cycle each way, record to commit 6 cycles: PASS
   * - layout figures (make layout-figures)
     - start utilization 66.0% and 65.9%, SLVT 10.9%, 8.1%, 5.5%, flat 10.1%, channels 7.50 to 7.60 um: PASS

In mode shift the worst setup path is ``rst_n`` to ``w_reg_ack`` under its one-period bound. The worst
hold at FF is the copy engine's chain hop ``u_copy/u_writer.u_skid.head[469]`` to ``head[470]``, the same
path and slack as in mode func, because the flops' check arcs do not depend on the scan enable.

Hand-off
--------

::

   handoff_manifest: the inputs of 3 stamps are current
   pin_order: 1799 pins (967 north, 747 south, 83 west, 0 east) in build/handoff/hpm_top_pins.csv; 7 partitions and memories under obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9
   handoff_gds: build/hpm_top/final/hpm_top.gds has one top cell hpm_top, 406 of 410 masters drawn (364489 placements), partitions as in their own GDS; empty by allowance: fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
   handoff_manifest: 19 files, 504.9 MB, in build/handoff/manifest.tsv
   most optimistic port of the model: hold w_reg_wdata[20], +7.7 ps against flat timing

The comparison of the top's timing model with flat timing now adds, at each input, the driving cell's
load-dependent delay into the model's pin capacitance, as the timer counts it, and passes its 10 ps
tolerance. The inputs agree within -14.8 to +0.9 ps at setup and -0.7 to +7.7 ps at hold, the outputs
within -3.1 to +1.5 and -2.3 to +1.4 ps. The largest differences are at inputs with long wires inside the
top (``w_reg_wdata[20]``, 28.3 fF of pin capacitance), where the model lumps the wire into the pin, so a
timer sees the driver slower than flat timing does.

Release runs
------------

``signoff run --release`` of the slice and of the copy engine ran in the same checkout after the hand-off,
one after the other at 8 threads (03:51 to 04:28). Their record checks compared every figure with
runs/signoff.csv as the whole runs had written it::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hpm_copy: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

That of the top was not run, since it cannot pass while its IR items are open.

CI
--

A clean clone of commit 94b335b (the release's sources with its records) passed CI with an empty home and
a bare environment (``env -i`` with the system path, ``CI=true`` and ``PYTHON_EXE``), 2026-12-22 04:34 to
04:50: 26 steps, 0 failed, among them the new steps ``flat-timing`` (34 s), ``clock-report`` and
``handoff-compare`` (39 s). Its final DEFs of the three levels are byte-identical (sha256) to the release
run's.

Not run
-------

- ``signoff run --release`` of the top, as above.
- The typical-corner model was not compared with flat timing, since flat timing runs at SS and FF only.
