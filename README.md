# Cleat-HPM

Cleat-HPM is the hot-page tracking and migration engine of a server processor's tiered memory
controller. It counts the accesses to far pages on four CXL links in count-min sketches, ranks the
pages that cross a threshold by the time of their crossing, and copies the hottest pages into free
frames of the DDR5 near tier, committing each remap only after a copy pass in which no copied line was
written again. It is built in ASAP7 at 1.2 GHz as a top level (`hpm_top`) with five hardened
partitions: four sketch slices (`hpm_slice`) and one copy engine (`hpm_copy`), with 138 SRAM macros.

![Final layout of the top level: the slices u_slice0 to u_slice3 and the copy engine u_copy outlined, the top's two SRAMs in green, the partitions' register files in purple and the top's own signal wires on M5 to M7 drawn thin, without standard cells, lower metals and power straps (drawn by flow/readme_picture.py from the final GDS and DEF of release 1.0)](doc/images/hpm_top_readme.png)

The design is specified in the [Cleat-HPM specification](doc/plan.rst), its ports, registers and
protocols in the [interface specification](doc/interface.rst). The [integration notes](doc/integration.rst)
serve the team that places the engine, and the [design review](doc/design_review.rst) lists the findings
and what was done about them.

**Release 1.2, commit 2b4ea70,** is release 1.1 with spare cells in the base layers of every level, so that later fixes can be metal-only (section Release 1.2). The slice's and the copy engine's spare layouts give SIGNOFF PASS in the release run. The top's spare layout gives SIGNOFF OPEN: 29 of its checks pass and only its IR items are open, the same fault of the command as in releases 1.0 and 1.1, so it is not signed off by the command's verdict. The grid analysis and every own check pass (run record "Release 1.2").

**Release 1.1, commit 9d0e7d5,** is release 1.0 with one functional ECO on its routed slice and top, in
which a report keeps the epoch of its crossing (section Release 1.1). The slice's ECO layout gives
SIGNOFF PASS, in its whole run and in `signoff run --release`. The top's ECO layout gives SIGNOFF OPEN: 29 of its checks pass and its IR items are open as in release 1.0, so it is not signed off by the command's verdict. The grid analysis reads the same drops as in release 1.0 (run record "Release 1.1").

**Release 1.0, commit 709aed7.** The slice and the copy engine give SIGNOFF PASS. The top gives SIGNOFF
OPEN: 28 of its checks pass, and its IR items are open because the sign-off command feeds each
partition's current into the top's grid along one line. The project's own grid analysis reads 1.63%
(VDD) and 1.99% (VSS) at the top and 2.16% and 2.49% flat, within the limits. Flat timing meets at SS
and FF in both modes, and every partition budget covers flat timing's top side. The top is therefore not
signed off by the command's verdict.

## Targets and results

The figures of release 1.0 come from its release run (run record "Release 1.0"): one `make signoff`
of commit 709aed7 from an empty build folder on 2026-12-22, with the whole sign-off run of each level,
flat timing and the project's own checks, followed by `make handoff handoff-compare`. Those of release
1.1 come from the run record "Release 1.1": one `make signoff` of commit 9d0e7d5 from an empty build
folder on 2026-12-23, which rebuilt release 1.0 with the same figures and then made and signed off the
ECO. Later commits add the mutant proofs, CI's lanes and records, and change no input of a stage. The copy engine is release 1.0's
in both.

| target (the specification's) | release 1.0 | release 1.1 | run |
|---|---|---|---|
| clock 1.2 GHz (833 ps) at SS 0.63 V 100 C, setup uncertainty 25 ps, 5% OCV | slice +49.7 ps, copy +15.5 ps, top +20.8 ps | slice +27.4 ps, copy as 1.0, top +20.6 ps | whole sign-off of each level |
| hold at FF with 10 ps uncertainty | slice +11.0 ps, copy +9.7 ps, top +9.5 ps | slice +11.0 ps, copy as 1.0, top +9.4 ps | as above |
| flat timing across the hierarchy, both corners | mode func: SS setup +10.8 ps, FF hold +10.4 ps; mode shift: +59.9 ps and +10.4 ps; every partition port's top side within its budget (least margin 38.5 ps) | mode func: SS setup +4.6 ps, FF hold +10.4 ps; mode shift: +59.9 ps and +10.4 ps; every partition port's top side within its budget (least margin 38.6 ps) | `make flat-timing` |
| clock insertion delay and balance | flat mean register arrival 431.2 ps at SS (739 ps with the stock tree); groups within 10 ps; clock gates' registers from 17.5 ps early to 32.6 ps late against the free-running ones; top's port registers' skew 12.2 ps (limit 41.65 ps) | flat mean register arrival 431.3 ps at SS; clock gates' registers from 17.7 ps early to 32.5 ps late; sign-off clock checks pass at both levels | `make clock-report`, sign-off clocks |
| 8 records per cycle sustained, no drop | 8.000, no drop counter above 0 | 8.000, no drop counter above 0 (testbench of release 1.1) | testbench run `workload` |
| one line per cycle each way | 1.000 far reads and 1.000 near writes per cycle | 1.000 and 1.000 (testbench of release 1.1) | testbench runs `credits`, `dirty` |
| write record to dirty bit in 5 register stages | a record blocks commits first presented 6 or more cycles later, none earlier | as release 1.0 (testbench of release 1.1) | testbench run `dirty` |
| about 320,000 cells, 138 SRAMs | 326,396 logic cells at synthesis (4 x 66,746 + 31,550 + 27,862), 138 macros; 401,183 cells placed in the final layouts | 327,082 logic cells at synthesis (4 x 66,868 + 31,550 + 28,060), 138 macros; 401,985 cells placed in the final layouts | whole sign-off, size |
| partitions start at 66% utilization | slice 66.0%, copy 65.9% (placed 71.9% and 75.1%) | as release 1.0 (placement frozen); final layouts: slice 74.8%, copy 81.3%, top 22.1% beside the partitions; release 1.2 with its spares 75.3%, 81.9%, 22.4% | `make layout-figures`, `make eco1-layout-figures`, `make spare-layout-figures` |
| channels between partitions at most 8 um | 7.50 to 7.60 um | as release 1.0 | `make layout-figures` |
| outline 3:1; die area at most 24,000 / 9,740 / 143,300 um2 | 646.1 x 220.3 um (2.93:1); slice 23,824, copy 9,691, top 142,339 um2 | as release 1.0 (outline frozen) | sign-off goals |
| SLVT at most 35% of cells | slice 10.9%, copy 8.1%, top 5.5%, flat 10.1% (placed) | final layouts: slice 16.0%, copy 11.2%, top 10.3%, flat 14.9%; release 1.2 with its spares 15.8%, 11.1%, 10.1%, 14.7% | `make layout-figures` (placed), `make eco1-layout-figures`, `make spare-layout-figures` (final, working checkout) |
| layers: slices M1-M5, copy M1-M6, top M1-M7, M8-M9 power | held by the flow settings and the routing check | held, as in release 1.0 | whole sign-off, routing |
| scan chains of at most 2,000 flops, shift at 100 MHz | 8 + 8 + 48 chains, longest 1,594 flops, every chain shifts | 8 + 8 + 48 chains, longest 1,595 flops, every chain shifts | `make scan` |
| hand-off views time as the flat design | the top's model within -14.8 to +7.7 ps of flat timing at every port (tolerance 10 ps) | the model at most 7.7 ps optimistic at any port, as in release 1.0 (tolerance 10 ps) | `make handoff-compare` |
| static IR drop 0.75% per partition, 2.25% at the top, 3% flat (SRAM power estimated) | slice 0.528% (270.5 mW), copy 0.622% (78.6 mW); top and flat by the project's grid analysis: top 1.63% (VDD) and 1.99% (VSS) at the slices' pins, flat 2.16% and 2.49%, with the top drawing 1,194.1 mW | slice 0.528% (270.5 mW), copy as 1.0; top and flat by the grid analysis: top 1.63% (VDD) and 1.99% (VSS), flat 2.16% and 2.49%, with the top drawing 1,194.2 mW | whole sign-off runs, ir; `make ir-grid` |
| testbench mutants and coverage | slice 29 of 30 and 20 of 20 control caught, copy 29 of 30 and 20 of 20, top 28 of 30 and 19 of 20; top coverage lines 98.8%, branches 96.3% | slice 29 of 30 and 19 of 20 control caught, top 28 of 30 and 20 of 20; top coverage lines 98.8%, branches 96.4% | whole sign-off runs |
| sign-off verdict (SIGNOFF PASS at every level) | slice SIGNOFF PASS, copy engine SIGNOFF PASS, top SIGNOFF OPEN (28 checks pass; IR open as a fault of the command) | slice SIGNOFF PASS, copy engine as 1.0, top SIGNOFF OPEN (29 checks pass; IR open as a fault of the command) | whole sign-off of each level |

The sign-off command's IR analysis of the top takes each hardened partition's power from the
partition's own run and feeds all of it into the top's grid along one line across the partition's
middle, where the partition in fact draws it over its supply pin shapes under the top's straps. Its
figure there (9.2% on VDD and 8.7% on VSS) is not the drop at the partitions' pins, so the top's IR items stand in
`signoff/pending` as faults of the command. The project's own analysis stands in (`make ir-grid`,
`scripts/ir_grid.py`): it solves the top's grid from its final DEF, with the bumps of
`signoff/hpm_top.toml` as sources, the top's cells at their places and each partition's current drawn
over its own pin shapes in the proportions that the partition's own run measured there, adds each
partition's own worst drop, and judges 2.25% at the top and 3% flat. The SRAM power in all these
figures is the specification's estimate.

Power at every level is the activity of the testbench run `workload` on the final netlist, the
throughput run at 8 records per cycle (12,770 ns of it): slice 270.5 mW, copy engine 78.6 mW, top
1,194.1 mW with its partitions, at the typical corner.

## Release 1.2

Release 1.2 is release 1.1 with spare cells in the base layers of every level, so that later fixes can
be made in the metal layers alone. Its function, RTL and ports are release 1.1's. The plan is the specification's
section Spare cells and `eco/spare/plan.toml`: groups of the functions that each netlist uses most, on a
grid so that a complete group lies within 25 um of every point of the level's rows, with every input
tied low through a TIELOx1 of the group and every output open. The spare flops' clock pins are tied, not
joined to the frozen clock tree, and the flops stay out of the scan chains.

A scripted stage (`flow/spare.tcl`) starts from the routed databases that release 1.1 signed off (the
ECO's slice and top, and release 1.0's copy engine): it takes out the fill, locks every start cell, places
the groups in free sites from the list that `scripts/spare_plan.py` writes, ties their inputs, routes the
tie nets with the start's wires loaded, and writes fill, GDS and views as a release does. Each level has
its own sign-off configuration (`signoff/hpm_*_spare.toml`) with the same locked limits, a `[frozen]`
table against its start and goals set from the plan. `make spare-inventory` (`scripts/spare_inventory.py`)
holds each final layout to the plan.

| level | groups | spare and tie cells | share of cell area | farthest point from a group | nets rerouted (tie nets and start nets moved aside) | goals |
|---|---|---|---|---|---|---|
| slice | 45 of 20 spares and 3 ties | 900 and 135 (126.0 um2) | 1.23% | 19.4 um | 467 (135 and 332) | 1,035 added, 0 removed, 0 moved; 535 |
| copy engine | 20 of 20 spares and 3 ties | 400 and 60 (56.0 um2) | 1.02% | 22.9 um | 409 (60 and 349) | 460, 0, 0; 510 |
| top | 85 of 9 spares and 1 tie | 765 and 85 (107.8 um2) | 1.94% | 24.1 um | 116 (85 and 31) | 850, 0, 0; 135 |

The router loads the start's wires and routes only the tie nets, but it moves some start wires aside where
a tie wire needs their track, most by one via or access point. The goals on rerouted nets allow for that,
and the timing checks judge the result. No start cell moved or changed (the frozen check's placement and
clock tree items, with the spare flops excepted because the check counts them as added registers).

| status | items |
|---|---|
| signed off (SIGNOFF PASS) | the slice's and the copy engine's spare layouts, in their whole runs of the release run |
| passing, but not a verdict of the command | every check of the top's spare layout but its IR items; flat timing func SS +3.8 ps (release 1.1: +4.6), FF hold +10.4 ps, shift +59.9 and +10.4 ps, every budget met (least margin 38.5 ps); scan shift of every chain; four-state reset; clock report (flat mean arrival 431.4 ps at SS); grid IR 1.628% and 1.989% at the top, 2.156% and 2.489% flat; spare inventory; layout figures; the hand-off model at most 7.7 ps optimistic |
| open in `signoff/pending` | the top's IR items: the command still feeds each partition's current into the top's grid along one line (9.20% and 8.67%) |
| not run | `signoff run --release` of the spare configurations |
| added after the release run | release 1.2's testbench runs `flush` (design review R4-09) and `restarts` (R4-11), in `eco/spare/tb.patch`; they pass on release 1.1's RTL (bench run in a separate checkout), and the release run's sign-off does not include them |

## Release 1.1

Release 1.1 is release 1.0 with one functional ECO. A report now keeps the epoch of its crossing
(design review R2-03): each slice drops the reports still queued at its filter clear and counts them
in `SLICE_CNT` counter 4, and the intake drops the reports of the ended epoch that it has not decided
at the strobe and counts them in the new register `RPT_EPOCH` (0x048). A page that crossed late in an
epoch then enters the new epoch's heap by its next crossing, ranked by its new time. No port changes,
and the copy engine is release 1.0's.

The change is a patch set in `eco/eco1/` (RTL, testbench and reference model), which make applies to
a copy of the released sources. The patched slice and top are synthesized with the release's script,
and a scripted stage (`flow/eco1.tcl`) takes each new netlist into release 1.0's routed database: the
release's register kinds and scan chains are kept (`scripts/eco_target.py`), every start cell stays
locked, new cells are placed by their neighbours, the new loads of a start net hang behind a buffer of
their own, only touched nets are routed again, setup and hold are repaired on extracted parasitics,
and fill, GDS and views are written. Each changed level has its own sign-off configuration
(`signoff/hpm_slice_eco1.toml`, `signoff/hpm_top_eco1.toml`) with the same locked limits, a
`[frozen]` table against release 1.0's routed layout, and goals on the ECO's size set from the patch's
synthesis before the layout run.

| level | synthesis (cells) | netlist update | layout: added, removed, moved; nets rerouted | goals |
|---|---|---|---|---|
| slice | 66,823 to 66,971 (+148) | 30 in, 9 out | 79, 9, 0; 164 | 592, 148, 0; 1,184 |
| top | 27,879 to 28,077 (+198) | 322 in, 28 out | 550, 28, 0; 775 | 792, 198, 0; 1,584 |

| status | items |
|---|---|
| signed off (SIGNOFF PASS) | the slice's ECO layout, in its whole run and in `signoff run --release`; the copy engine as in release 1.0 |
| passing, but not a verdict of the command | every check of the top's ECO layout but its IR items; flat timing at SS and FF in modes func and shift with the budgets; scan shift, four-state reset, clock report and the hand-off model comparison of release 1.1 |
| open in `signoff/pending` | the top's IR items, as in release 1.0: the command still feeds each partition's current into the top's grid along one line (9.2% on VDD and 8.7% on VSS), and the grid analysis stands in |
| not run | `signoff run --release` of the top's ECO configuration, which cannot pass while its IR items are open. SLVT share and utilization of the ECO layouts are measured since release 1.2 (`make eco1-layout-figures`) |

## Release 1.0

Release 1.0 is commit 709aed7. Its layouts are byte-identical to those of an earlier cut, commit c2369f3,
whose figures had been made over two commits.

| status | items |
|---|---|
| signed off (SIGNOFF PASS) | the slice and the copy engine, in their whole runs and in `signoff run --release` (see the run record) |
| passing, but not a verdict of the command | every check of the top but its IR items; flat timing at SS and FF in modes func and shift with the budgets; the project's own checks (scan shift, four-state reset, the grid IR analysis, layout and bench figures); the model comparison of the hand-off |
| open in `signoff/pending` | the top's IR items, a fault of the sign-off command as described above, for which the grid analysis stands in |
| not run | `signoff run --release` of the top, which cannot pass while its IR items are open |

The memories are abstract models whose power is the specification's estimate, so every power and IR
figure is an estimate, and paths through the memories are timed by typical views with a 10% derate.
The hand-off views are built by `make handoff` after `make signoff`.

## Building and testing

The test command, which CI runs (`.ci/run` installs what it needs first):

    make ci

It runs the reference model's tests, the testbench through the sign-off command at every level
(coverage and mutants at the top), the flow of every level at full size, the early sign-off of each
placed level, the floorplan and scan check, the equivalence of each level's last netlist with its RTL,
the proof behind the top's scan exception, the scan shift simulation, the four-state reset simulation,
the bench and layout figures, flat timing in both modes with the clock report, the hand-off views with
the top's model against flat timing, and the project's own checks on their bad inputs. Other targets:

| target | what it does |
|---|---|
| `make hpm_slice`, `make hpm_copy`, `make hpm_top` | one level from synthesis to its last stage; a stage is redone only when the content of its inputs changes |
| `make LEVEL-final`, `make LEVEL-views` | fill, GDS, extraction and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | release 1.2, the newest: the layouts of releases 1.0 and 1.1 from a clean checkout, stopping unless their final GDS equal the digests in their run records, then the spare stage, `signoff run --record` of the three spare layouts and the project's own checks on them (3 h 14 min for release 1.2 from a clean checkout, run record "Release 1.2") |
| `make signoff-1.1`, `make signoff-1.0` | the whole sign-off of release 1.1 (the ECO layouts, the copy engine of release 1.0, their checks and hand-off views) or of release 1.0; the two together took 4 h 30 min in one run (run record "Release 1.1"), release 1.0 alone 1 h 11 min (run record "Release 1.0") |
| `make bench` | the testbench on the RTL (nine runs, about 15 s of simulation) |
| `make model` | the two protocol models (needs the Debian package `rumur`; outside CI) |
| `make checks` | scan shift, four-state reset, bench figures, layout figures |
| `make flat-timing`, `make clock-report` | timing across the hierarchy with extracted parasitics; clock skew and insertion delay |
| `make scan-paths` | the proof behind the top's functional-mode exception: each partition's scan inputs reach only scan inputs of flops enabled by scan_en |
| `make ir-grid` | the static IR drop of the top's grid with each partition's current over its own pins, and the flat drop; judged against 2.25% and 3% |
| `make handoff`, `make handoff-compare` | the hand-off views of release 1.0 into `build/handoff/` and of release 1.1 into `build/eco1/handoff/`, and the top's Liberty model of each against flat timing |
| `make eco1-src`, `make eco1-synth` | the patches of release 1.1 applied to a copy of `rtl/`, `tb/` and `model/` in `build/eco1/src/`, and the patched slice and top synthesized |
| `make eco1-layout` | the ECO stage on release 1.0's routed slice and top, then fill, GDS, extraction and the slice's views, in `build/eco1/` |
| `make eco1-bench`, `make signoff-eco1-hpm_slice`, `make signoff-eco1-hpm_top` | the testbench on the patched sources, and the whole sign-off of each ECO layout |
| `make eco1-checks`, `make eco1-flat-timing`, `make eco1-clock-report`, `make eco1-ir-grid` | the project's own checks on the layouts of release 1.1 |
| `make spare-src`, `make spare-bench` | release 1.1's sources with release 1.2's testbench patch in `build/spare/src/`, and its testbench |
| `make spare-layout` | the spare stage on release 1.1's routed layouts, then fill, GDS, extraction and the partitions' views, in `build/spare/` |
| `make signoff-spare-hpm_slice`, `-hpm_copy`, `-hpm_top` | the whole sign-off of each spare layout |
| `make spare-inventory`, `make spare-pictures` | the spare inventory of each level against the plan, and placement pictures with the spares marked |
| `make spare-checks`, `make spare-flat-timing`, `make spare-clock-report`, `make spare-ir-grid`, `make spare-layout-figures`, `make spare-handoff-compare` | the project's own checks and the hand-off views of release 1.2 |
| `make eco1-layout-figures` | SLVT share and utilization of release 1.1's final layouts |
| `make mutant-proofs` | proofs that three surviving mutants of the copy slot and the slice's bank cannot be shown at an output (see Known weaknesses), each also run on a mutant that an output shows, where it must fail |
| `make readme-picture` | this README's picture, from the top's final GDS |

`make signoff` first checks the packages below and stops, naming each one that is missing, before it
builds anything. Python must be 3.11 or later. Debian's Python packages serve the system's `python3`, and
a Python of its own gets them with `python3 -m pip install`.

| package | used for | Debian | pip |
|---|---|---|---|
| NumPy | placement pictures, grid IR analysis | `python3-numpy` | `numpy` |
| SciPy | grid IR analysis | `python3-scipy` | `scipy` |
| pytest | reference model tests (`make test-model`, CI) | `python3-pytest` | `pytest` |
| KLayout's Python module | GDS merge and pictures (run by `$PYTHON_EXE` where it is set) | `klayout` (module in `/usr/lib/klayout/pymod`, to be put on `PYTHONPATH`) | `klayout` |
| patch | applying the ECO's patches | `patch` | |

Build products go to `build/`, which may be a link to a cache folder.

## Known weaknesses

Mutants that survive the testbench are listed below. None of them can be shown at an output.

| level | mutant | why no output shows it |
|---|---|---|
| slice | a status word that only read select 8 shows | the top never drives select 8 |
| copy engine | a wrong free-frame bit while `free_valid` is low | the top takes the frame only with `free_valid` |
| top | a pending-map bit of an aborting slot | an aborting slot issues no read, and the next allocation sets every bit (proved by `make mutant-proofs`) |
| top | the pass count of idle copy slot 2 set to 1 | nothing reads the pass count of an idle slot, and its allocation sets 1 (proved by `make mutant-proofs`) |
| top | the launcher's re-check against the active pages | its only effect is its count in `RPT_ACTIVE`, which no input reaches, because the intake already discards the report of an active or launching page and the Bloom filter lets a page into the heap once per epoch |

In the testbench of release 1.1, whose mutant draw differs with the patched RTL, the slice's mutants leave
the status word of read select 8 (as above) and, in control logic, a bank's flag enable with `clear_now`
stuck at 1 (`hpm_slice_bank.sv`, line 89, bank 7 of row 3). The top's leave 2 of 30: the launcher's
re-check against the active pages (`u_launch.active_discard` stuck at 0, as above), and bit 15 of the
all-zero pending map that a poisoned return loads into copy slot 2 (`hpm_copy_slot.sv`, line 127). No test
can catch the flag enable or the pending-map bit: `make mutant-proofs` (in CI) proves by k-induction that
no output shows either, and each proof fails as it must on a nearby mutant that an output shows:

| level | mutant | why no output shows it |
|---|---|---|
| slice | the flag enable held at 1 | the enable only gates the clock of the flags, the sweep pointer and the clearing flag. In a cycle where it is low there is no operation, no step and no clear, so flags and pointer keep their values, and the clearing flag is already low, because the step that sets the pointer's done bit clears it. A clock edge then changes nothing (proved for the bank alone, with its register file's read data left free) |
| top | a pending-map bit set on a poison abort | the abort is the same case as release 1.0's pending-map bit above: an aborting slot issues no read, its pending map feeds only the dirty map, which nothing reads before the next allocation, and that allocation sets every pending bit and clears the dirty map (proved for the slot and its mutant side by side; a slot's line is compared while the slot requests, since the copy engine takes it only then) |

- Release 1.1's flat setup slack at SS is +4.6 ps, on the slices' 32-bit queue-loss counter, whose adder
  takes the ECO's 3-bit count; the slice alone signs off at +27.4 ps, and flat timing sees 4 to 6 ps less
  inside a partition.
- The slice's cycle model dropped 1 to 2 records per million cycles at full uniform random load
  (2,000,000 cycles); the workload run sees none.
- The top's clock gates are placed by their registers' arrival at the tree step and are not moved after
  the routed balance. Flat timing measures them: at SS the top's worst gate drives its registers 17.5
  ps ahead of the free-running ones, the copy engine's 13.9 ps ahead and one gate in each slice 32.6 ps
  behind. Timing is met with these offsets (design review, R3-06).
- The top's timing model lumps the wire inside the top into each input's pin capacitance, so a timer
  that drives the model sees the driver slower than flat timing does at inputs with long wires. On
  `w_reg_wdata` the model is up to 14.0 ps pessimistic at setup and up to 7.7 ps optimistic at hold (bit
  20, 28.3 fF), within the comparison's tolerance of 10 ps.
- The top's side of a partition port starts at the partition's pin, so it moves with the partition's
  output cells: the budgets cover it with 38.5 ps or more in the release, after 20 to 50 ps swings
  between earlier layouts.
- The copy engine's own flow ends at +1.1 ps of setup on its near-write outputs (its sign-off run
  gives +15.5 ps), since the ECO's rounds gain too little there.

## RTL freeze

The RTL under `rtl/` is frozen from the commit that declares it (2026-12-21). After the freeze a
change to the RTL needs a reason from a report, a review finding or a failing test, and its commit
message names that reason. The files of release 1.0 under `rtl/`, `tb/` and `model/` stay as they were
released. Release 1.1 changes them by a patch set in `eco/eco1/` (RTL, testbench and reference model),
which make applies to a copy in `build/eco1/src/`. Its reason is finding R2-03 of the design review (a
report decided after the epoch strobe entered the new epoch's heap with its old time).

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off: only
SIGNOFF PASS is signed off, and `signoff/pending` lists what is still open. Synthesis, layout,
simulation, equivalence and the mutant proofs run on installed tools named in [tools/README.rst](tools/README.rst), with
OpenROAD's commands in the flow scripts, KLayout for the GDS merge and pictures, Verilator for the
testbench, rumur for the protocol models and Python 3 with pytest for the reference model. The kit is
the ASAP7 platform of the installed OpenROAD flow scripts, read in place.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (SRAM, clock-gate and synchronizer wrappers), `slice/`, `copy/`, `top/` |
| `macros/` | behavioural models of the SRAM macros with their Liberty pin names |
| `tb/` | the top-level testbench, the scan shift and four-state benches |
| `model/` | the Python reference model and its tests |
| `proto/` | the Murphi models of the migration protocol and the record-to-dirty pipeline |
| `constraints/` | SDC of each level in modes `func` and `shift` |
| `flow/` | the layout stages (Tcl) and the floorplan, pin, GDS and picture scripts (Python) |
| `tools/` | everything that names the installed synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and the CI script |
| `eco/` | the ECO of release 1.1 (`eco1/`: its patches to the RTL, testbench and reference model, and its make rules) and the spare cells of release 1.2 (`spare/`: the plan, the testbench patch and the make rules) |
| `designs/` | the design descriptions of the partitions and of releases 1.1 and 1.2 for the sign-off command (the top's is `design.json`) |
| `signoff/` | sign-off configurations, the specification's limits and the list of open items |
| `tests/cases/` | inputs that the project writes for its tests, with their generators |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
