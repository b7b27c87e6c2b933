# Cleat-HPM

Cleat-HPM is the hot-page tracking and migration engine of a server processor's tiered memory
controller. It counts the accesses to far pages on four CXL links in count-min sketches, ranks the
pages that cross a threshold by the time of their crossing, and copies the hottest pages into free
frames of the DDR5 near tier, committing each remap only after a copy pass in which no copied line was
written again. It is built in ASAP7 at 1.2 GHz as a top level (`hpm_top`) with five hardened
partitions: four sketch slices (`hpm_slice`) and one copy engine (`hpm_copy`), with 138 SRAM macros.

![Final layout of the top level: the slices u_slice0 to u_slice3 and the copy engine u_copy outlined, the top's two SRAMs in green, the partitions' register files in purple and the top's own signal wires on M5 to M7 drawn thin, without standard cells, lower metals and power straps (drawn by flow/readme_picture.py from the final GDS and DEF of the top before its spare stage, second release run of release 1.3)](doc/images/hpm_top_readme.png)

The design is specified in the [Cleat-HPM specification](doc/plan.rst), its ports, registers and
protocols in the [interface specification](doc/interface.rst). The [integration notes](doc/integration.rst)
serve the team that places the engine, and the [design review](doc/design_review.rst) lists the findings
and what was done about them.

**Release 1.3, commit e6663c8,** mends four faults of release 1.2 (section Release 1.3): the valid,
request, acknowledge and credit outputs are gated by reset registers instead of the asynchronous pin,
`STATUS` bit 27 stays 0 once the drain window has closed, flat timing fails on any negative setup or hold
slack, and the memories are timed with derates derived from the kit's corner scaling. Every level is laid
out anew from release 1.1's RTL with release 1.3's patch and carries release 1.2's spare cells. In the release run the slice and the copy engine give SIGNOFF PASS. The top gives SIGNOFF OPEN: 29 of its checks pass and only its IR items are open, the same fault of the sign-off command as in every earlier release, so the top is not signed off by the command's verdict. Flat timing meets every slack target and every partition budget.

Releases 1.0 (commit 709aed7), 1.1 (commit 9d0e7d5) and 1.2 (commit 2b4ea70) are described in their run
records. Their slices and copy engines gave SIGNOFF PASS and their tops SIGNOFF OPEN, with only the top's
IR items open as a fault of the sign-off command. They are rebuilt at commit 31aa69e (section Building and
testing). With the memory derates of release 1.3, release 1.2's slice reads -20.0 ps of setup at SS.

## Targets and results

The figures come from the second release run of release 1.3 (run record "Release 1.3, second release
run"): `make signoff` of commit e6663c8 in a clean checkout with an empty build folder on 2026-12-24,
with every layout, the whole sign-off run of each level and the project's own checks. Every timing figure of a path through a memory is an estimate,
because the memories have a typical timing view only and are scaled to SS and FF by the derates of the
specification's section Timing, as is every power and IR figure, because the memories' power is the
specification's estimate.

| target (the specification's) | release 1.3 | run |
|---|---|---|
| clock 1.2 GHz (833 ps) at SS 0.63 V 100 C, setup uncertainty 25 ps, 5% OCV, memories derated | slice +54.4 ps, copy +12.2 ps, top +29.6 ps | whole sign-off of each level |
| hold at SS and FF with 10 ps uncertainty | at SS: slice +29.5 ps, copy +26.7 ps, top +35.6 ps; at FF: slice +8.1 ps, copy +10.3 ps, top +12.3 ps | as above |
| flat timing across the hierarchy, both corners, both modes | mode func: SS setup +30.7 ps, SS hold +27.8 ps, FF hold +10.2 ps; mode shift: SS setup +789.6 ps, SS hold +27.8 ps, FF hold +10.2 ps. Every partition port's top side within its budget, by 34.6 ps at least (`cmt_far_page` of the copy engine); every boundary path meets, by 47.6 ps at least | `make spare-flat-timing` |
| clock insertion delay and balance | flat mean register arrival 434.0 ps at SS; clock gates' registers at SS from 40.1 ps early (the top's register file) to 26.8 ps late against the free-running ones | `make spare-clock-report`, sign-off clocks |
| 8 records per cycle sustained, no drop | 8.000, no drop counter above 0 | testbench run `workload` |
| one line per cycle each way | 1.000 far reads and 1.000 near writes per cycle | testbench runs `credits`, `dirty` |
| write record to dirty bit in 5 register stages | a record blocks commits first presented 6 or more cycles later, none earlier | testbench run `dirty` |
| about 320,000 cells, 138 SRAMs | 333,466 logic cells at synthesis (4 x 68,366 + 31,634 + 28,368), 138 macros; 408,449 (4 x 80,800 + 43,519 + 41,730) cells in the final layouts with the spares | whole sign-off, size |
| partitions start at 66% utilization | slice 66.0%, copy 65.8% at synthesis; final layouts with the spares: slice 74.5%, copy 81.7%, top 22.9% beside the partitions | `make spare-layout-figures` |
| channels between partitions at most 8 um | 7.54 to 7.58 um | `make spare-layout-figures` |
| outline 3:1; die area at most 24,000 / 9,740 / 143,300 um2 | 648.2 x 220.3 um (2.94:1); slice 23,935, copy 9,730, top 142,815 um2 | sign-off goals |
| SLVT at most 35% of cells | final layouts with the spares: slice 16.7%, copy 13.5%, top 10.6%, flat 15.7% | `make spare-layout-figures` |
| layers: slices M1-M5, copy M1-M6, top M1-M7, M8-M9 power | held by the flow settings and the routing check | whole sign-off, routing |
| scan chains of at most 2,000 flops, shift at 100 MHz | 8 + 8 + 48 chains, every chain of the final netlists shifts | `make spare-scan` |
| hand-off views time as the flat design | the top's model at most 5.5 ps optimistic at any port (hold, `w_reg_wdata[11]`; tolerance 10 ps) | `make spare-handoff-compare` |
| static IR drop 0.75% per partition, 2.25% at the top, 3% flat | slice 0.543% (270.1 mW), copy 0.658% (78.7 mW); top and flat by the project's grid analysis: top 1.62% (VDD) and 2.17% (VSS) at the slices' pins, flat 2.17% and 2.68%, with the top drawing 1,193.7 mW; the command's own figure at the top is 9.27% and 8.81% (open, see below) | whole sign-off runs, ir; `make spare-ir-grid` |
| spare cells: a complete group within 25 um of every point of the rows | slice 45 groups (farthest point 17.3 um), copy 20 (21.8 um), top 81 (24.2 um) | `make spare-inventory` |
| testbench mutants and coverage | slice 29 of 30 and 20 of 20 control caught, copy 29 of 30 and 20 of 20, top 28 of 30 and 19 of 20; top coverage lines 98.8%, branches 96.4%; slice 98.9% and 96.3%, copy 99.4% and 97.1% | whole sign-off runs |
| sign-off verdict (SIGNOFF PASS at every level) | slice SIGNOFF PASS, copy engine SIGNOFF PASS, top SIGNOFF OPEN (29 checks pass; IR open as a fault of the command) | whole sign-off of each level |

The sign-off command's IR analysis of the top takes each hardened partition's power from the
partition's own run and feeds all of it into the top's grid along one line across the partition's
middle, where the partition in fact draws it over its supply pin shapes under the top's straps. Its
figure there (9.27% on VDD and 8.81% on VSS in the release run) is not the drop at the partitions' pins, so
the top's IR items stand in `signoff/pending` as faults of the command. The project's own analysis stands
in (`make spare-ir-grid`, `scripts/ir_grid.py`): it solves the top's grid from its final DEF, with the bumps
of `signoff/hpm_top.toml` as sources, the top's cells at their places and each partition's current drawn
over its own pin shapes in the proportions that the partition's own run measured there, adds each
partition's own worst drop, and judges 2.25% at the top and 3% flat.

Power at every level is the activity of the testbench run `workload` on the final netlist at the typical
corner: slice 270.1 mW, copy engine 78.7 mW, top 1,193.7 mW with its partitions.

## Release 1.3

Release 1.3 mends four faults of release 1.2, which the design review lists as R5-01 to R5-04:

- The outputs `n_rd_req_valid`, `n_rd_ret_credit`, `s_wr_valid`, `s_cmt_req` and `w_reg_ack` were ANDed
  with the raw `rst_n` pin, so a fall of the pin close to a clock edge reached a receiver inside its setup
  window. Each is now ANDed with a reset register behind the synchronizer, one for each port edge, changes
  only at a clock edge, and is low from the third edge after the pin falls, when the logic behind it is in
  reset (interface specification, section Reset). The exception on `rst_n` covers only its path into the
  synchronizer.
- `STATUS` bit 27 compared the top's cycle count with the current `DRAIN_CYCLES`, so a larger value
  written after the window had closed read the window as open. A closed flag beside the count now keeps
  the bit at 0 from the close until the next reset.
- Flat timing in mode func was judged only on the partition ports' slack and budgets. Every flat-timing
  target now fails on a negative setup slack at SS or hold slack at SS or FF in either mode.
- The memories were timed at SS and FF from their typical view with a 10% derate. Their derates are now
  derived from the kit's own flops: 1.69 late and 0.63 early on delays, 1.69 on setup checks, and the
  view's hold at every level with the SS bound of 1.69 in flat timing (specification, section Timing,
  Memory derates). `make memory-derate` holds every constraint file to them.

The RTL and testbench changes are patches in `eco/release13/` on the sources of release 1.1 and release
1.2's testbench. The new derates made the routed slice of release 1.2 miss setup, so every level is laid
out anew from synthesis, with the same floorplans, settings and flow as release 1.0, and release 1.2's
spare stage then adds the spare groups of its plan to each routed level. The top's flow now also holds
its side of every partition port to the partitions' budgets (specification, section Partition budgets):
without them the first release run's top left the copy engine's `free_valid` 4.8 ps over its budget. Each level's sign-off
configuration holds its final layout with a `[frozen]` table against its routed start and goals on the
spares set from the plan and a trial layout before the release run.

| test | release 1.2 | release 1.3 |
|---|---|---|
| testbench run `reset_status` (three resets entered between clock edges with outputs up, then the drain window case) | fails: the outputs fall with the pin, and `STATUS` reads 0x08000000 after the close | passes |
| `make test-checks`, cases `flat_func_bad` and `flat_shift_bad` | the func case with setup -12 ps and hold -9 and -25 ps passes | each case fails, as it must |
| `make memory-derate` | fails: 1.10 and 0.90 on delays, no check derates | passes |
| setup at SS of the slice with the derived derates | -20.0 ps (release 1.2's layout) | +54.4 ps (release 1.3's layout) |

| status | items |
|---|---|
| signed off (SIGNOFF PASS) | the slice and the copy engine, in their whole runs of the release run |
| passing, but not a verdict of the command | every check of the top but its IR items; flat timing's slack targets and partition budgets (mode func: SS setup +30.7 ps, SS hold +27.8 ps, FF hold +10.2 ps; mode shift: +789.6, +27.8 and +10.2 ps; least budget margin 34.6 ps); scan shift of every chain; four-state reset; clock report; grid IR; memory derate check; spare inventory; layout figures; the hand-off model at most 5.5 ps optimistic |
| open in `signoff/pending` | the top's IR items: the command still feeds each partition's current into the top's grid along one line (9.27% and 8.81%) |
| release bars (`signoff run --release`) | slice and copy engine SIGNOFF PASS (30 checks each); top SIGNOFF FAIL on its IR items alone, since the release bars allow no open item (30 checks pass) |

## Building and testing

The test command, which CI runs (`.ci/run` installs what it needs first):

    make ci

It applies the release's patches, runs the reference model's tests, the testbench through the sign-off
command at every level (coverage and mutants at the top), the flow of every level at full size and the
spare stage, the early sign-off of each placed level, the floorplan and scan check, the equivalence of
each level's last netlist with its RTL, the proof behind the top's scan exception, the scan shift
simulation of the final netlists, the four-state reset simulation, the mutant proofs, the layout
figures, flat timing in both modes with the clock report, the memory derate check, the hand-off views
with the top's model against flat timing, and the project's own checks on their bad inputs. Other
targets:

| target | what it does |
|---|---|
| `make signoff` | the release: every level from synthesis of the patched sources to GDS, the spare stage, `signoff run --record` of the three final layouts and the project's own checks on them (run record "Release 1.3") |
| `make src` | the frozen `rtl/`, `tb/` and `model/` with the patches of releases 1.1 to 1.3 applied, in `build/src/` |
| `make hpm_slice`, `make hpm_copy`, `make hpm_top` | one level from synthesis to its routed layout; a stage is redone only when the content of its inputs changes |
| `make spare-layout` | the spare stage on every routed level, then fill, GDS, extraction and the partitions' views, in `build/spare/` |
| `make signoff-hpm_slice`, `-hpm_copy`, `-hpm_top` | the whole sign-off of one level's final layout |
| `make bench`, `make test-model` | the testbench on the patched sources (twelve runs), and the reference model's tests |
| `make model` | the two protocol models (needs the Debian package `rumur`; outside CI) |
| `make spare-checks`, `make spare-flat-timing`, `make spare-clock-report`, `make spare-ir-grid` | scan shift and four-state reset, timing across the hierarchy in both modes with extracted parasitics, clock skew and insertion delay, and the static IR drop of the top's grid with each partition's current over its own pins, judged against 2.25% and 3% |
| `make spare-inventory`, `make spare-pictures`, `make spare-layout-figures` | the spare inventory of each level against the plan, placement pictures with the spares marked, and SLVT share and utilization |
| `make memory-derate` | the memories' derates in every constraint file and in flat timing against the kit's corner scaling |
| `make handoff`, `make handoff-compare` | the hand-off views into `build/spare/handoff/`, and the top's Liberty model against flat timing |
| `make scan-paths` | the proof behind the top's functional-mode exception: each partition's scan inputs reach only scan inputs of flops enabled by scan_en |
| `make mutant-proofs` | proofs that surviving mutants cannot be shown at an output (see Known weaknesses), each also run on a mutant that an output shows, where it must fail |
| `make readme-picture` | this README's picture, from the top's final GDS |

Releases 1.0 to 1.2 are rebuilt at commit 31aa69e, where `make signoff` makes and signs off release 1.2
from releases 1.0 and 1.1 and compares their final GDS with their records' digests, and `make
signoff-1.1` and `make signoff-1.0` sign off the older two. Their ECO and spare rules stay in `eco/eco1/`
and `eco/spare/rules.mk`, outside this release's build and CI.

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

- The flow times each partition's ports against a reference register that the constraints' helper picks
  in the layout tool's two-corner sessions, apart from the one that sign-off picks at each corner, so the
  flow's port slacks differ from sign-off's by up to about 30 ps (the copy engine's far read outputs read
  -3.2 ps in the flow and +21.1 ps in sign-off on one trial layout). The flow can therefore leave a port
  path that only sign-off sees, or repair one that sign-off would pass.
- Every timing figure through a memory rests on the memory derates, which scale a typical view by the
  kit's flops. Hold at SS of the memories' inputs is judged only by flat timing, which applies the SS
  bound; each level's own sign-off keeps the view's 50 ps there.
- At power-up the five gated outputs hold the engine's unknown start state until edge 3 of the reset
  (interface specification, section Reset). The testbench and the four-state check start their checks
  of these outputs at edge 4.
- The spare stage's rerouted nets include start nets that the router moved aside for the tie wires
  (in the release run 360 in the slice, 408 in the copy engine and 114 at the top, of which 135, 60 and 81 are tie nets); the goals bound them, and no check
  judges their moves other than timing.
- The slice's cycle model dropped 1 to 2 records per million cycles at full uniform random load
  (2,000,000 cycles); the workload run sees none.
- The top's clock gates are placed by their registers' arrival at the tree step and are not moved after
  the routed balance. Flat timing measures them (section Targets and results, clock row): the register
  file's gate of the top lies 40.1 ps ahead of the free-running registers at SS. Timing is met with these
  offsets (design review, R3-06).
- The top's timing model lumps the wire inside the top into each input's pin capacitance, so a timer
  that drives the model sees the driver slower than flat timing does at inputs with long wires. The
  model is at most 5.5 ps (hold, `w_reg_wdata[11]`) optimistic, within the comparison's tolerance of 10 ps.

## RTL freeze

The RTL under `rtl/` is frozen from the commit that declares it (2026-12-21). After the freeze a
change to the RTL needs a reason from a report, a review finding or a failing test, and its commit
message names that reason. The files of release 1.0 under `rtl/`, `tb/` and `model/` stay as they were
released. Later releases change them by patches that make applies in order to a copy in `build/src/`:
release 1.1's in `eco/eco1/` (RTL, testbench and reference model; design review R2-03), release 1.2's
testbench patch in `eco/spare/`, and release 1.3's in `eco/release13/` (RTL and testbench; design
review R5-01 and R5-02).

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
| `eco/` | the patches of each release after 1.0 and their make rules: `eco1/` (release 1.1), `spare/` (the spare plan, release 1.2's testbench patch and the spare stage's rules) and `release13/` (release 1.3's RTL and testbench patches, and the rules of the release's build) |
| `designs/` | the design descriptions of the partitions for the sign-off command (the top's is `design.json`) |
| `signoff/` | sign-off configurations, the specification's limits and the list of open items |
| `tests/cases/` | inputs that the project writes for its tests, with their generators |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
