Release 1.0, first cut
======================

The first cut of release 1.0 was commit c2369f3. The release itself is the later run of one commit from an
empty build (run record "Release 1.0"), whose layouts are byte-identical to these. The first cut's
figures came from runs in clean checkouts with empty build folders, at 8 threads:

- ``make signoff`` of commit 9794bf7, started 2026-12-21 23:01: synthesis and layout of every level, then
  the whole sign-off runs of the slice (SIGNOFF PASS) and the copy engine (SIGNOFF PASS). The top's whole
  run stopped at its netlist: the trunk's new cells had output nets of their own names, which the
  gate-level simulation's reader refused and which left 29 nets without parasitics. That run was
  stopped.
- Commit c2369f3 names those nets apart and changes nothing else in the layouts. In a checkout of it,
  with a copy of the first run's build folder, ``make -k signoff-hpm_top checks flat-timing clock-report
  ir-grid`` rebuilt every level from the clock tree stage on (the clock script is an input of each level's
  stage), with the partitions' GDS byte-identical to the first run's (sha256), and ran the top's whole
  sign-off and the project's own checks (2026-12-21 23:56 to 2026-12-22 00:31).

runs/signoff.csv holds the figures of the three whole runs.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS hpm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hpm_copy: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN hpm_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  ir           0 of 2 items passed, 662 s
           fail drop/VDD: 9.2019 % (at most 2.25), 64.4 mV at u_slice3 (586.164, 107.46) [open: tool: ...]
           fail drop/VSS: 8.6686 % (at most 2.25), 60.7 mV at u_slice1 (183.396, 107.464) [open: tool: ...]

The top's IR items are open in signoff/pending as a fault of the command: it feeds each partition's whole
current into the top's grid along one line across the partition's middle (the figures' y of 107.46 um is
that line). The project's grid analysis stands in and passes (below).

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
   * - cells at synthesis / placed at the end
     - 66,791 / 79,891
     - 31,560 / 42,622
     - 27,872 / 38,997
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

Flat figures (own checks of the same run):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, SS
     - setup WNS +10.8 ps, hold +23.2 ps
   * - flat timing, FF
     - setup +135.6 ps, hold WNS +10.4 ps
   * - partition budgets against flat timing
     - every top side within its budget; least margin 38.5 ps (free_valid), least flat slack through a
       partition pin 79.0 ps (rd_ret_tag)
   * - clock report, flat mean register arrival
     - 431.2 ps at SS, 294.9 ps at FF (739.0 and 440.3 with the stock tree)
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

CI
--

A clean clone of commit 46de2c3 (the release's design and flow, with the records, the CI's package list and
a fix to the floorplan check, whose clock-pin entry the first CI of commit f7fe0c1 failed at two
partitions) passed CI with an empty home: 23 steps, 0 failed, 17 minutes. Its final DEFs of the three
levels are byte-identical (sha256) to the release run's.

Pictures
--------

doc/images/hpm_top.png, hpm_slice.png and hpm_copy.png are the release's final GDS of each level, drawn by
flow/gds_picture.py with M1 to M7 and the outlines (``--layers 19 20 30 40 50 60 70 235``).

Not run
-------

- ``signoff run --release`` of the top, which cannot pass while its IR items are open. Those of the slice
  and the copy engine, in a checkout of commit c2369f3 on the release build (2026-12-22 01:09 to 01:55),
  gave ``SIGNOFF PASS hpm_slice: 29 passed`` and ``SIGNOFF PASS hpm_copy: 29 passed`` (not applicable:
  frozen, antenna, rebuilt, levels, faults), their record checks passing on the release's figures.
- ``make handoff`` on this run's build; it was run on the working build of the same layout (records of
  the hand-off views), whose model comparison fails by up to 29.7 ps for the reason given there.
- A second ``make signoff`` of commit c2369f3 alone from an empty build, which would repeat the
  partitions' whole runs; their layouts are byte-identical to those of commit 9794bf7.
