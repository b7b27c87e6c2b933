# Cleat-HPM

Cleat-HPM is the hot-page tracking and migration engine of a server processor's tiered memory
controller. It counts the accesses to far pages on four CXL links in count-min sketches, ranks the
pages that cross a threshold by the time of their crossing, and copies the hottest pages into free
frames of the DDR5 near tier, committing each remap only after a copy pass in which no copied line was
written again. It is built in ASAP7 at 1.2 GHz as a top level (`hpm_top`) with five hardened
partitions: four sketch slices (`hpm_slice`) and one copy engine (`hpm_copy`), with 138 SRAM macros.

![Top level after placement: slices 0 and 1, the centre column with the top logic, its two SRAMs and the copy engine at the south, slices 2 and 3](doc/images/hpm_top.png)

The specification is [doc/plan.rst](doc/plan.rst); ports, registers and protocols are in
[doc/interface.rst](doc/interface.rst), integration notes in [doc/integration.rst](doc/integration.rst) and
the design review in [doc/design_review.rst](doc/design_review.rst).

**Status: not signed off.** The slice gives SIGNOFF PASS; the copy engine and the top do not. Every
level routes with no router violation. The copy engine's last whole run missed setup by 4.4 ps at 35
input endpoints and passed every other check. The top's last whole run passed DRC, LVS, electrical,
the testbench and hold, and misses setup by 27.7 ps on its port paths and its port-register skew by
8.7 ps; its IR check feeds each partition's whole current into one node of the top's grid, which the
project takes as a fault of the command (see below). Every open item stands in `signoff/pending`
with its figure and cause. The figures below come from the runs of 2026-12-21 on the layouts of
commit e3d3aaf unless a row names another run; [runs/runs.rst](runs/runs.rst) lists the runs.

## Targets and results

| target (the specification's) | measured | run |
|---|---|---|
| clock 1.2 GHz (833 ps) at SS 0.63 V 100 C, setup uncertainty 25 ps, 5% OCV | slice +23.9 ps, copy -4.4 ps (+0.4 ps in the flow), top -27.7 ps (-23.7 ps in the flow) | whole sign-off of each level |
| hold at FF with 10 ps uncertainty | slice +9.6 ps, copy +8.6 ps, top +10.6 ps | as above |
| flat timing across the hierarchy | SS setup -47.8 ps, FF hold -8.2 ps | `make flat-timing` (runs/2026-12-21-flat-3.rst) |
| 8 records per cycle sustained, no drop | 8.000, no drop counter above 0 | testbench run `workload` |
| one line per cycle each way | 1.000 far reads and 1.000 near writes per cycle | testbench runs `credits`, `dirty` |
| write record to dirty bit in 5 register stages | a record blocks commits first presented 6 or more cycles later, none earlier | testbench run `dirty` |
| about 320,000 cells, 138 SRAMs | 326,774 cells at synthesis (4 x 66,872 + 31,407 + 27,879), 138 macros; 410,012 cells routed | synthesis and final stage |
| partitions start at 66% utilization | slice 66.0%, copy 65.8% (placed 71.8% and 75.0%) | `make layout-figures` |
| channels between partitions at most 8 um | 7.52 to 7.62 um | `make layout-figures` |
| outline 3:1 | 646.9 x 220.3 um (2.94:1) | top floorplan |
| SLVT at most 35% of cells | slice 14.3%, copy 8.0%, top 3.3%, flat 12.6% | `make layout-figures` (placed) |
| layers: slices M1-M5, copy M1-M6, top M1-M7, M8-M9 power | held by the flow settings and the routing check | whole sign-off, routing |
| scan chains of at most 2,000 flops, shift at 100 MHz | 8 + 8 + 48 chains, longest 1,594 flops, every chain shifts | `make scan` |
| static IR drop 0.75% per partition, 2.25% at the top, 3% flat (SRAM power estimated) | slice 0.538% (271.6 mW), copy 0.683% (79.2 mW); top 36.2% (VDD) and 33.9% (VSS) at one node per partition, which the sign-off command feeds with each partition's whole current, see below | whole sign-off runs, ir; `make ir-sum` |
| testbench mutants and coverage | top: coverage passes (lines 98.8%, branches 96.3%), 27 of 30 and 19 of 20 control caught; slice 29 of 30 and 19 of 20; copy 29 of 30 and 17 of 20 | `signoff run --only lock,design,bench,mutants` (and coverage at the top) |
| sign-off verdict (SIGNOFF PASS at every level) | slice SIGNOFF PASS (27 checks, commit d967550); copy engine FAIL on setup by 4.4 ps alone (26 checks pass, commit 04cba99); top FAIL on IR drop (a fault of the command) and port skew, open on setup and levels (25 checks pass, commit 30da54e) | whole sign-off of each level |

The flat IR-drop sum (`make ir-sum`) adds each partition's own worst drop to the top's drop at that
partition's pins. The sign-off command's analysis of the top takes each hardened partition's power
from the partition's own run and feeds all of it into the top's grid at one node in the partition's
middle, where a slice in fact draws its 271.6 mW over 43 M5 pin shapes under the top's M6 straps. The
top's figure there (33 to 36%) is therefore not the drop at the partitions' pins, and the sum is not a
flat figure. The script says so and exits with status 3; the top's IR items and the sum stand in
`signoff/pending` as faults of the command, and no own analysis of the top's grid with the
partitions' currents spread over their pins stands in for them yet.

## Building and testing

The test command, which CI runs (`.ci/run` installs what it needs first):

    make ci

It runs the reference model's tests, the testbench through the sign-off command at every level
(coverage and mutants at the top), the flow of every level at full size, the early sign-off of each
placed level, the floorplan and scan check, the equivalence of each level's last netlist with its RTL,
the proof behind the top's scan exception, the scan shift simulation, the four-state reset simulation,
the bench and layout figures, and the own checks on their bad inputs. Other targets:

| target | what it does |
|---|---|
| `make hpm_slice`, `make hpm_copy`, `make hpm_top` | one level from synthesis to its last stage; a stage is redone only when the content of its inputs changes |
| `make LEVEL-final`, `make LEVEL-views` | fill, GDS, extraction and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` of each level and the project's own checks |
| `make bench` | the testbench on the RTL (nine runs, about 20 s of simulation) |
| `make model` | the two protocol models (needs the Debian package `rumur`; outside CI) |
| `make checks` | scan shift, four-state reset, bench figures, layout figures |
| `make flat-timing`, `make clock-report` | timing across the hierarchy with extracted parasitics; clock skew and insertion delay |
| `make scan-paths` | the proof behind the top's functional-mode exception: each partition's scan inputs reach only scan inputs of flops enabled by scan_en |
| `make ir-sum` | the flat static IR drop: the top's drop at each partition's pins plus the partition's own, from the sign-off runs |

Build products go to `build/`, which may be a link to a cache folder.

## Known weaknesses

- Mutants that survive the testbench, none of which an output can show: in the slice, a status word
  that only read select 8 shows (the top never drives select 8); in the copy engine, a wrong free-frame
  bit while `free_valid` is low (the top takes the frame only with `free_valid`); at the top, a
  pending-map bit of an aborting slot (an aborting slot issues no read, and the next allocation sets
  every bit), the pass count of idle copy slot 2 set to 1 (nothing reads the pass count of an idle
  slot, and its allocation sets 1), and the launcher's re-check against the active pages, whose only
  effect is its count in `RPT_ACTIVE` and which no input reaches, because the intake already discards
  the report of an active or launching page and the Bloom filter lets a page into the heap once per
  epoch.
- The slice's cycle model dropped 1 to 2 records per million cycles at full uniform random load
  (2,000,000 cycles); the workload run sees none.
- Timing: the top's port paths get no common-path credit against the register that the port budgets
  count from, so the 5% derates over its clock tree take about 65 ps of each; the copy engine's
  near-write and far-read inputs take more than their budgets in flat timing. The copy engine's
  clock gates behind its far-read ready and read-return valid sit about 150 ps early in its tree, so
  lower input budgets there moved its miss onto a gate's enable (runs/2026-12-21-signoff-2.rst).

## RTL freeze

The RTL under `rtl/` is frozen from the commit that declares it (2026-12-21). After the freeze a
change to the RTL needs a reason from a report, a review finding or a failing test, and its commit
message names that reason. The review findings that are still open and could call for such a change
are R2-03 (a report decided after the epoch strobe enters the new epoch's heap) and R2-04 (records
lost to a blocked bank under an adversarial stream), both in the design review.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off: only
SIGNOFF PASS is signed off, and `signoff/pending` lists what is still open. Synthesis, layout,
simulation and equivalence run on installed tools named in [tools/README.rst](tools/README.rst), with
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
| `signoff/` | sign-off configurations, the specification's limits and the list of open items |
| `tests/cases/` | inputs that the project writes for its tests, with their generators |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
