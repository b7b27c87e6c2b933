Release 1.3, second release run
===============================

The first release run of release 1.3 (run record "Release 1.3") met every slack target of flat timing
but failed one partition budget: the top's side of the copy engine's output ``free_valid`` took 589.8 ps
against its budget of 585 ps. The top's flow timed the partitions' pins only through their timing
models, which hold each partition's own side of a port, so nothing in the top's flow held the top's side
to the budget. The path ran from the copy engine's pin into the carry chain of the top's free-frame
counter (``u_free.count[8]``), and the placer had no reason to shorten it.

Commit e6663c8 gives the top's flow the budgets. ``scripts/partition_budgets.py`` reads them from the
slice's and the copy engine's sign-off configurations, and ``flow/budgets.tcl`` bounds the top's side of
every partition pin from placement to the final stage: an output of a partition starts at the
partition's mean register clock arrival plus the period, less the uncertainty and the budget, and an
input must arrive by that mean plus the budget. The slice and the copy engine are laid out from the same
inputs as before, so only the top changes.

The figures below come from ``make signoff THREADS=8`` of commit e6663c8 in a clean checkout with an
empty build folder (2026-12-24, from 14:21 to 15:49, 1 h 28 min). The flat timing, clock report, spare inventory,
layout figures, pictures and hand-off comparison were also run in the same checkout by hand, with the
same make targets, while the slice's and the copy engine's sign-off runs went on, so that their figures
were at hand earlier; the release run then found them up to date or made them again.

Before and after
----------------

.. list-table:: The top of release 1.3, first and second release run (paths through memories are estimates)
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - first run (commit cd72a89)
     - second run (commit e6663c8)
   * - flat budget check, ``free_valid`` top side against 585 ps
     - 589.8 ps, margin -4.8 ps, fails
     - 476.3 ps, margin +108.7 ps
   * - least budget margin of any partition port
     - -4.8 ps (``free_valid``)
     - +34.6 ps (copy engine, ``cmt_far_page``)
   * - least flat slack of a boundary path
     - +27.0 ps (copy engine, ``rd_ret_tag``)
     - +47.6 ps (copy engine, ``wr_ready``)
   * - flat timing, mode func: setup at SS, hold at SS, hold at FF
     - +4.0, +27.6, +10.2 ps
     - +30.7, +27.8, +10.2 ps
   * - flat timing, mode shift: setup at SS, hold at SS, hold at FF
     - +791.8, +27.6, +10.2 ps
     - +789.6, +27.8, +10.2 ps
   * - top's flow, final stage: setup at SS, hold at SS and FF
     - +7.8, not recorded, not recorded
     - +23.8, +36.2, +12.9 ps
   * - top's sign-off: setup at SS, hold at FF
     - +2.1, +12.0 ps
     - +29.6, +12.3 ps
   * - ``make signoff``
     - fails (flat budget)
     - passes (exit 0)

Results
-------

The slice and the copy engine were laid out again bit for bit: their final GDS have the digests of the
first run, and their sign-off runs give the same figures (slice setup +54.4 ps and hold +8.1 ps at FF,
copy engine +12.2 ps and +10.3 ps).

.. code-block:: text

   SIGNOFF PASS hpm_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hpm_copy: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN hpm_top (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
           fail drop/VDD: 9.2704 % (at most 2.25), 64.9 mV at u_slice3 (588.324, 107.46) [open: tool: ...]
           fail drop/VSS: 8.8081 % (at most 2.25), 61.7 mV at u_slice3 (588.516, 107.464) [open: tool: ...]

.. code-block:: text

   == build/spare/flat/slow: corner slow, setup WNS 30.7 ps, hold WNS 27.8 ps
   hpm_copy   output cmt_far_page          540.4     575    34.6      100.5   595
   hpm_copy   output free_valid            476.3     585   108.7      199.9   580
   == build/spare/flat/fast: corner fast, setup WNS 165.9 ps, hold WNS 10.2 ps
   build/spare/flat/shift_slow: mode shift, corner slow, setup_wns_ps 789.6

The worst flat setup path in mode func is now a record input (``n_rec2_data[67]`` into
``g_ingress[2].u_ingress.record_b[19]``, +30.7 ps), where the first run's was the copy engine's scan
output (+4.0 ps). The new top's clock tree puts the registers of the register file's clock gate 40.1 ps
ahead of the free-running mean at SS (+19.9 ps behind in the first run) and the copy engine's registers
at a mean of 441.0 ps (424.0 ps), 7.6 ps behind the slices; flat timing and every level's own timing meet
with these offsets. The port registers of the records and the register port span 39.6 ps at SS, against
14.9 ps before, within the 41.65 ps of the port skew limit; one record register
(``g_ingress[3].u_ingress.record_b[46]``, 413.5 ps) sets the early end.

The top's IR items were tried again and read as in the first run (9.27% and 8.81%), since the command
still feeds each partition's current into the top's grid along one line; they stay in ``signoff/pending``
and ``make spare-ir-grid`` stands in (top 1.623% on VDD and 2.174% on VSS, flat 2.165% and 2.684%). The
top's sign-off gives setup +29.6 ps at SS and hold +35.6 ps at SS and +12.3 ps at FF, a port skew of
31.4 ps (limit 41.65 ps), 1,193.7 mW at TT, 41,730 cells and 598,354 um of wire; its spare stage added
810 cells and rerouted 114 nets, 81 of them tie nets. Mutants and coverage are those of the first run
(28 of 30 and 19 of 20 caught, 98.8% of lines and 96.4% of branches).

Every own check passed: the memory derate check; scan shift of all 48 chains; the four-state reset check;
flat timing and its budgets; the clock report (flat mean register arrival 434.0 ps at SS); the grid IR
analysis; the spare inventory (farthest points 17.3, 21.8 and 24.2 um); the layout figures (SLVT with
the spares 16.7%, 13.5%, 10.6%, flat 15.7%); and the hand-off model, at most 5.5 ps optimistic
(``w_reg_wdata[11]`` at hold).

GDS digests
-----------

.. list-table:: Final GDS digests of the second release run (sha256)
   :header-rows: 1
   :widths: 20 80

   * - file
     - sha256
   * - hpm_slice.gds (spares)
     - 4967aa18e3804e764124b64ad9405180ce7aedf7dc689cf971711305b44c6001
   * - hpm_copy.gds (spares)
     - 78d77f0b972e08634852f79f070b69cdfff0a8c3868ab0e2802411eabe051c9b
   * - hpm_top.gds (spares)
     - 43e5e1009478c116bc6f89d5bebfc5ec21f4e2d723a8126071f0d0713957498a

doc/images/hpm_top_release13.png, hpm_top_release13_map.png and the README picture are redrawn from this
run. The slice's and the copy engine's pictures of the first run stand, since their layouts are the same.

CI of commit 7664c45, which adds these records to commit e6663c8, ran in a clean clone with an empty
HOME and no other run on the machine: 31 steps passed and none failed in 1,382 s (23.0 minutes), and its
flat timing and the top's final GDS equal this run's (sha256 43e5e100...).

Release bars
------------

After the release run, ``signoff run --release`` of each configuration ran on the same build, each with
its own output folder. The release bars allow no open item, so the top fails on its IR items alone:

.. code-block:: text

   SIGNOFF PASS hpm_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hpm_copy: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL hpm_top (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults
