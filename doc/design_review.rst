=============
Design review
=============

The specification was reviewed before any design work, from the
specification alone. Concrete cases were worked through it and its budgets were
recomputed. Each finding was confirmed against the specification, and the
specification was changed. Rows DR-13
to DR-17 come from a second review of the refined interfaces. Rows DR-18 to
DR-20 were found later by the testbench and by the slice's cycle model. The
table after the findings lists the other changes made to the specification during the
RTL design.

The review checked these points and found them sound: the macro and partition
areas, the 3:1 outline arithmetic, the north and south pin counts against the
track pitches, macro orientation against the left-edge M4 pins, the SRAM read
path (240 ps with derate, and about 630 of 770 ps for the read and increment
loop), scan chain lengths (about 1,550 flops per chain in a slice), the
512-bit buses clear of the slices, the sweep bound (64 words per bank,
blocking at 512 cycles, a 1,024-cycle minimum epoch), counter saturation
through halving and an increment of 4, and the Bloom filter's false positive
rate at 128 inserts (about 1.4%).

The last column of each findings table gives the finding's state in
releases 1.0 to 1.3. A finding is fixed, open while its failing case still
stands, not a fault where the design behaves as specified, or n/a in a
release that does not contain what it concerns. Release 1.2 adds spare cells
to the routed layouts of release 1.1 and changes no function, so its states
are those of release 1.1. Release 1.3 changes only what the last table
gives, so its other states are those of release 1.2.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 31 8 27 18 10

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR-01
     - A write record at the pin in cycle t set its dirty bit by t+5, but a
       commit decided in t+4 on a clean bitmap appeared at the registered
       commit request in t+5, which the contract ordered after the write. The
       write went far and the near frame was stale. A read accepted in t+4
       was known inside only in t+5, and a clear on acceptance wiped the new
       dirty bit.
     - high
     - Exactly 5 register stages from the pin to the dirty bit. The commit
       boundary of the contract is the first cycle the request is seen at the
       pin, t+6. A line is marked requested, and its dirty bit cleared, when
       its read is presented, not accepted, and a set wins over a clear.
     - * pipeline model, with the rule variants for the stage count, the
         requested mark and the clear at presentation
       * testbench run ``dirty``, write records at every offset from 8
         before to 8 after the last near write of a pass and around the
         acceptance of a read, with the near frame checked against far
         memory at every commit
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - DR-02
     - One group halved word W and wrote all four counters. The next group hit
       another counter of W, read the old word, and either lost the first
       increment or never halved its counter.
     - high
     - Forward the whole 64-bit word on a bank and word match, from lane and
       sweep writes. The halved flag is read and set in the group's own bank
       cycle.
     - * testbench run ``epochs``, two pages in one word updated in
         consecutive cycles just after a strobe, exact estimates against
         the reference model
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - DR-03
     - A read with tag 0 was in flight at an engine reset. After the reset,
       tag 0 was reused for page Q, the old return landed as Q's line 0, and
       Q committed with another page's data.
     - high
     - No far read for a programmed drain time after reset (default 4,096
       cycles, longer than the link's worst latency). Returns in that window
       or with a tag not outstanding are dropped, credited and counted.
       Software may shorten the window only when no read from before the
       reset can still return.
     - * message model, with the variant that ends the drain window early
       * testbench run ``resets``, reads outstanding at a mid-traffic
         reset and late returns dropped, credited and counted
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - DR-04
     - The link held credits as the shared reset released, but the engine
       left reset 3 to 4 cycles later through its synchronizer. Returns sent
       in between were neither written nor credited, and the link lost the
       credits for good.
     - high
     - The link's credit counter is 0 in reset. The engine grants its 8
       credits as pulses from the second cycle after its own reset ends.
     - * message model, with the variant that keeps the link's credits
         across a reset
       * testbench runs ``resets`` and ``credits``, credits counted on
         the link side and no return waiting for a credit in steady state
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - DR-05
     - A poisoned return aborted slot 2 while lines 6 to 40 were in flight.
       The frame was relaunched for page Q, and a late line of the old page
       landed in Q's frame. A full free-frame queue could also leave an
       aborting slot with nowhere to put its frame.
     - high
     - An aborting slot stops issuing, drops and credits its remaining
       returns, and frees its frame only after its last tag returns and its
       last near write is accepted. The register port sees the queue full at
       248 entries, which leaves room for 8 frames.
     - * message model, with the variant that frees the frame early
       * testbench run ``aborts``, poison with late returns and an
         immediate relaunch, and 8 aborts with the free-frame queue full
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - DR-06
     - With ready registered inside the partition, the engine learned of an
       acceptance a cycle late and had to send a line twice or drop one. A
       safe design sent every other cycle, 128 cycles per page.
     - high
     - Ready inputs drive a two-entry skid buffer at the output without a
       register, and their paths are budgeted.
     - * testbench runs ``workload`` and ``credits``, one read per cycle
         while lines are left, each near write 4 cycles after its return,
         random ready on both ports with exact data
       * timing of the ready paths in flat timing (run record "Release 1.0")
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - DR-07
     - The IR split was upside down. The SRAMs alone give about 1.3 W/mm2
       over the die. With logic at about 2 W/mm2 the top grid fed from bumps
       dropped 1.6 to 3.4% against a 1% share, while a partition dropped
       about 0.2% of its 2%.
     - high
     - 0.75% inside each partition and 2.25% at the top. The top is fed at
       bump points 40 um apart per rail on its M9 straps.
     - * IR sign-off of each partition with the bump feed points, and the
         grid analysis of the top (run record "Release 1.0")
       * flat IR drop by the grid analysis (same run)
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - DR-08
     - Every register-file input needed 50 ps of hold plus derate, about 5
       delay cells per input at the fast corner. At 4,544 inputs that was
       about 22,700 cells per slice, and the engine went toward 420,000
       cells.
     - medium
     - The register files are clocked about 50 ps ahead of the lane
       registers. The read path gains the same time.
     - * fast-corner hold of each slice after the clock tree
       * hold buffers of the slice's layout, 2,572 with the advance
         against 5,849 without it, and fast-corner hold of +6.4 ps after
         extraction
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - DR-09
     - About 385 wires (reports, write records, register port) crossed the
       north strip east of slice 1, against about 220 usable tracks in 8 um.
     - medium
     - The horizontal buses run on M6 over the slices' north band, which the
       power via stacks leave free. The strip keeps the repeaters and pipeline
       flops.
     - * trial global route of the first top placement, clean, 114% at
         the tightest spot over slice 1
       * detailed route of the top (run record "Release 1.0")
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - DR-10
     - At the start of an epoch every page still above the threshold reported
       on its first access. The slice queues and a heap draining one insert
       per two cycles overflowed. A dropped page was already in its filter
       and was not reported again in that epoch.
     - medium
     - Report ports are valid and ready, and a page enters the filter only
       when the top accepts its report. Heap insert and pop costs are stated.
     - * testbench run ``reports``, an epoch that starts with 160 pages
         above the threshold, 128 reaching the heap and the rest counted
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - DR-11
     - Dividing the counted records by the fully loaded cycles let partially
       loaded cycles and drops cancel. 600 drops in 7,200 records gave 8.25.
     - medium
     - The workload window has 8 valid records in every cycle. The figure is
       the counted records over N after draining, and the run fails on any
       drop counter that is not zero.
     - * testbench run ``workload`` and its figure
       * the locked goal on ``bench_records_per_cycle``
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - DR-12
     - Reports fired at the first crossing, when every estimate is near the
       threshold. A slow page could outrank a fast one.
     - medium
     - The report carries the epoch-relative crossing time. The min-heap on
       it puts the earliest crossing, the hottest page, at the root.
     - * testbench run ``reports``, launch order and frames of pages with
         known rates against the model
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - DR-13
     - With a plain XOR fold of ``page ^ seed``, the row index was a fixed
       function of the page XOR a per-row constant. Two pages that shared a
       counter in one row shared it in every row, and a cold page beside a hot
       one was reported.
     - medium
     - Each row index bit is the parity of ``(page ^ seed) & MASK[r][j]``
       with its own 40-bit masks per row.
     - * exact estimates against the reference model in runs
         ``conflicts`` and ``epochs``, which depend on the hash
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - DR-14
     - A slot whose pass ended clean waited for the commit port while another
       slot held it. A write record set a dirty bit during the wait, and the
       request went out with a dirty line. The protocol models showed the
       same with a single slot, through the registered pass end test and
       through a previous acknowledge still high.
     - high
     - The slot checks its dirty bitmap again in the cycle it is granted the
       commit port, right before the request register, and starts another
       pass if a bit is set.
     - * both protocol models, with the re-check removed, with one and
         with two slots
       * testbench run ``dirty``, pass-end offsets with one slot, 8 races
         of two slots for the port and 4 rounds with the acknowledge held
         high
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - DR-15
     - A page popped from the heap was not yet shown as active when a report
       of the same page arrived. The report was inserted, and the page was
       later launched twice into two frames.
     - high
     - A page counts as active from its pop until the copy engine shows it.
       All report checks are made at heap insertion, and the
       recently-committed check is repeated at launch.
     - * testbench runs ``reports``, ``aborts`` and ``workload``,
         discards and launches adding up to the reports taken
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - DR-16
     - A group issued after the epoch strobe took the halved flag forwarded
       with the word of a group issued before it, skipped the halving of the
       new epoch, and overcounted.
     - high
     - Only the 64-bit word is forwarded. The halving decision uses the flag
       read and set in the group's own bank cycle, and all flags clear in the
       bank cycle of the strobe.
     - * testbench run ``epochs``, pages in one word in consecutive
         cycles after a strobe and one counter across a strobe, exact
         estimates
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - DR-17
     - A hot page was raised again at each access while its report waited in
       the report queue. The queue filled with copies of one page, and the
       top received duplicates.
     - medium
     - A page waiting in the report queue, including the one being accepted
       in that cycle, is not raised again.
     - * testbench run ``reports``, the burst at an epoch start and
         repeated accesses, with no page reported twice
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - DR-18
     - ``rst_n`` went low for one cycle in mid-traffic. The outputs followed
       the pin, but the synchronizer and the two reset registers had not yet
       reset the copy engine. Far reads and near writes of the old state
       left in cycles 0 to 3 after the pin rose.
     - high
     - ``rst_n`` must stay low for at least 8 cycles with ``clk`` running,
       which lets the reset reach every partition before the pin rises.
     - * testbench run ``resets``, a mid-traffic reset of the minimum
         length
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - DR-19
     - With every unfinished bank blocked in every cycle from epoch count 512,
       one page present in both lanes of every cycle starved the sweep of its
       banks, and about 126 records per epoch were dropped.
     - medium
     - An unfinished bank is blocked only in odd cycles of the epoch count,
       and its sweep then gets at least every other cycle and ends by
       count 642.
     - * testbench run ``epochs``, one page in both lanes of every cycle
         past epoch count 512, with nothing dropped
       * testbench run ``workload``, failing on any drop
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - DR-20
     - Two hot pages that clash in a bank both waited in the conflict queue.
       The older entry kept its age while it issued and took new records, so
       the younger one never issued.
     - medium
     - An entry that issues and takes a merge in the same cycle moves behind
       every other entry.
     - * testbench run ``conflicts``, bursts that fill the conflict queue
         and queued pages meeting new records of the same page
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed


Changes during the RTL design
-----------------------------

These changes to the specification come with the RTL. The reference model
follows the changes to the slice and the copy engine. The changes were
reviewed as the next section describes.

.. list-table:: Changes
   :header-rows: 1
   :widths: 30 45 25

   * - change
     - reason
     - covered by
   * - from epoch count 512 an unfinished bank is blocked in odd cycles only
     - DR-19
     - ``epochs``, ``workload``
   * - the sweep steps through a bank's words in order with a 7-bit pointer
     - blocking is then computed from the pointer alone
     - ``epochs``
   * - an entry that issues and merges in one cycle moves behind the others
     - DR-20
     - ``conflicts``
   * - a new record whose page has a queue entry merges into it, up to 255
       records, and never issues alone
     - one page gives one group, and two groups of a cycle cannot share a page
     - ``conflicts``
   * - a stage S3 between issue and the bank command, and the threshold
       compare registered per row. A report leaves 8 cycles after the
       slice pins instead of 7
     - to meet the 833 ps period in the issue and compare stages
     - ``reports``
   * - after a reset the sweep writes zeros into every word, and the register
       files are not reset
     - no reset port on the register files
     - ``resets``
   * - the copy engine keeps a count of lines in flight in place of the
       written bitmap, and derives the requested mark from the pending
       bitmap
     - the pass end needs only the count, and a line of a later pass was
       requested in the first
     - ``dirty``, ``aborts``
   * - the slice configuration bus is registered once more beside each
       slice, so register writes reach the slices one cycle later
     - the bus crosses about 320 um of the north strip and missed the period
       by 105 ps after routing
     - ``registers``
   * - the copy engine's 512 read-return registers sit behind eight clock
       gates of 64 bits each, all enabled by the return's valid, in place of
       one gate
     - one gate ahead of all 512 registers was clocked 150 ps before them,
       and the valid from the top's pins reached its enable 51 ps late in
       the top's routed timing
     - every run that copies a page; equivalence of the routed netlist

Review of the changes
---------------------

The changes above were reviewed in the same way, from the specification and
the interface specification alone.

.. list-table:: Findings on the changes
   :header-rows: 1
   :widths: 6 31 8 27 18 10

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - state
   * - R2-01
     - The configuration data bus was given a register stage beside each slice
       because it missed the period across 320 um, but the epoch strobe, the
       tracking enable and the slices' read data cross the same distance in
       one cycle.
     - medium
     - None needed. The strobe and enable are single nets from one register,
       and the read data one bus; flat timing with extracted parasitics at the
       slow corner (commit 9794bf7) gives the whole boundary path through the
       slices' pins a slack of +205.3 ps for ``cfg_epoch``, +178.1 ps for
       ``cfg_track_en`` and +128.0 ps for ``sts_rdata``, with the top's side
       within the slices' budgets by 126.4, 114.3 and 86.5 ps.
     - flat timing's budgets report (``make flat-timing``)
     - 1.0 not a fault, 1.1 not a fault, 1.2 not a fault, 1.3 not a fault
   * - R2-02
     - The page compare with the conflict queue is made in S1, a cycle before
       S2 allocates and frees entries, so a page could take a second entry or
       merge into an entry freed in the previous cycle.
     - medium
     - No fault in the design. S2 corrects the S1 compares for the entries
       allocated and freed at the end of the previous cycle. The specification's
       pipeline table now says so.
     - directed cycle tests of the slice alone with both cases at depths 2 to
       5, run outside the repository and not kept; testbench run ``conflicts``
     - 1.0 not a fault, 1.1 not a fault, 1.2 not a fault, 1.3 not a fault
   * - R2-03
     - In release 1.0, a report of a crossing in the last cycles of an epoch
       is decided by the top after the strobe. It enters the new epoch's heap
       with an old key and sets the new Bloom filter, so the page's own
       crossing in the new epoch is discarded as a Bloom hit and the page
       ranks last.
     - low
     - None in release 1.0, where the slice keeps a queued report across its
       filter clear and puts the page into its new filter when the report is
       taken. The top alone cannot give such a page its rank in the new
       epoch, and the page migrates in the new epoch, ranked by its old time.
       The interface specification, section Candidates and launches, gives
       that behaviour. Release 1.1 fixes it in both partitions. The slice
       empties its report queue at its filter clear, and the intake drops the
       reports of the ended epoch that it has not decided at the strobe, so
       the page enters the new heap by its new crossing.
     - testbench run ``epochs``, a crossing record 1, 2, 4, 5, 15 and 16
       cycles before the strobe, the page again 100 cycles after it and
       another page 200 cycles after it: heap entries, reports taken, Bloom
       discards and launch order as specified (release 1.0), and its
       rewrite of release 1.1 (R4-01, R4-02)
     - 1.0 open, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - R2-04
     - A stream that puts a new page in one bank and word every cycle while
       the bank's sweep is unfinished at epoch count 512 loses about 63
       records per epoch, since the bank is blocked in odd cycles.
     - low
     - None. The loss is bounded by 64 records per bank per epoch and is
       counted in the slice's drop counters. The interface specification
       (section Records) and the specification (section Lazy halving and sweep) state
       the bound.
     - testbench run ``epochs``, a new page in one bank and word in every
       cycle for 900 cycles, from a reset (a word of row 2, the same bank in
       every row) and from a strobe (a word of row 0): 45 and 49 records
       dropped, all on a full conflict queue, as the slice's cycle model
       gives, and counted plus dropped equal to the records offered
     - 1.0 open, 1.1 open, 1.2 open, 1.3 open
   * - R2-05
     - The new registers beside each slice make the configuration inputs
       short paths into a slice whose registers are clocked 50 to 88 ps after
       the top's, which needs hold delay at the fast corner.
     - low
     - Hold is repaired by the flow at the fast corner and judged by the
       sign-off timing.
     - the top's hold slack at FF: met in its whole sign-off run of
       2026-12-21 (every mode and corner)
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed

Review of the clock distribution
--------------------------------

The clock distribution and its latency budget (specification, section Clock
distribution) were reviewed from the specification, the flow scripts and the layout's
reports, by reading them and recomputing the figures, with the aim of
breaking the budget. The reviewed layout is the one of the run record "Clock
trunk"; the rows give what was changed after the review.

.. list-table:: Findings on the clock distribution
   :header-rows: 1
   :widths: 6 31 8 27 18 10

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - state
   * - R3-01
     - The specification gave the trunk's nets twice the width and spacing, but the
       router wrote all 870 um of them as taper at the least width.
     - high
     - The rule is taken out of the flow and the claim out of the specification. The
       trunk is routed at the least width, and its arrivals are measured as
       routed.
     - the routed balance in the route and ECO stages
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - R3-02
     - A partition's registers were taken to arrive at its pin plus its own
       tree's mean latency, but that latency was measured with the
       partition's clock pin driven by the BUFx4 of its constraints, while
       the top drives it with a BUFx16f. Flat timing put every partition 10
       to 11 ps earlier than the top's model of it.
     - high
     - Each partition's clock report takes the top's pin buffer as the
       pin's driver (setting clock_port_driver), and the top's clock stages
       read that report as a stamped input.
     - flat timing's clock report
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - R3-03
     - The groups were balanced at the slow corner only. At the fast corner
       the copy engine, whose tree was LVT, ran 37 ps ahead of the slices,
       which cost hold cells at the top.
     - medium
     - The copy engine's tree and the delay cells are SLVT like the other
       trees. The spread of the group means at the fast corner is given in
       the specification with the slow one.
     - flat timing's clock report at both corners
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - R3-04
     - The latency budget table mixed figures of different runs and stages,
       and left out the delay cells and the copy engine's pin.
     - medium
     - The table is rebuilt from one layout, with rows for the trunk, the
       delay cells and each group, at both corners.
     - specification, section Clock distribution
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - R3-05
     - The memories are not 50 ps ahead of the registers inside the
       partitions: the slice's range from 55 ps late to 79 ps early.
     - medium
     - The memories' reach for a tree net is 80 um in the partitions (40
       before). The specification gives the lead as measured. Hold and setup at the
       memories are judged by each partition's sign-off timing.
     - the partitions' sign-off slack
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - R3-06
     - The clock gates of the top are placed by their registers' arrival at
       the tree step and are not measured again after the routed balance.
     - medium
     - The gates stay where they are. Flat timing now names the gate ahead
       of each register, and the clock report gives each gate's mean
       against the free-running registers of its group. At SS the top's
       gates lie 17.5 ps ahead (``u_free``), 10.4 ps ahead (``u_heap``) and
       6.0 ps behind (``u_regs``), the copy engine's worst 13.9 ps ahead and
       one gate of 64 registers in each slice 32.6 ps behind. Flat timing
       meets setup and hold with these offsets. In release 1.3 the top's
       gates lie 40.1 ps ahead (``u_regs``), 15.1 ps ahead (``u_heap``) and
       7.9 ps behind (``u_free``), and flat timing meets with them too.
     - clock report of the release run (run record "Release 1.0") and of
       the second release run of release 1.3
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - R3-07
     - The balance had no report of what it could not reach, and marked the
       wrong net for routing when it added delay ahead of a partition's pin
       buffer.
     - medium
     - The marked net is the pin buffer's input net. The arrival of every
       group after the last round is written to the stage log. With a
       tolerance of 10 ps and fine cells of about 16 ps the rounds no longer
       swing round the aim. The flow does not fail on a residual.
     - route and ECO stage logs
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - R3-08
     - The slice's registers spread over about 46 ps, above the tree
       builder's skew limit of 30 ps, while the specification gave means only.
     - low
     - The specification gives each group's range.
     - flat timing's clock report
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - R3-09
     - A clock gate moved ahead of its registers gives its enable path less
       time.
     - low
     - None needed: the gates' enables are timed as setup checks, which the
       sign-off slack includes.
     - sign-off slack
     - 1.0 not a fault, 1.1 not a fault, 1.2 not a fault, 1.3 not a fault
   * - R3-10
     - No slew figure was recorded for the trunk's long nets.
     - low
     - The sign-off command's clock check judges the clock slew at every
       register pin.
     - sign-off clocks
     - 1.0 not a fault, 1.1 not a fault, 1.2 not a fault, 1.3 not a fault
   * - R3-11
     - Flat timing runs mode func only, and the partitions' clock reports
       were not stamped inputs of the top's stages.
     - low
     - The clock reports are now stamped inputs. Flat timing also runs mode
       shift, and fails on negative setup at SS or hold at FF: +59.9 ps and
       +10.4 ps.
     - flat timing of the release run (run record "Release 1.0")
     - 1.0 fixed, 1.1 fixed, 1.2 fixed, 1.3 fixed

Review of release 1.1
---------------------

The change of release 1.1, in which a report keeps the epoch of its crossing,
was reviewed from the requirements, the changed sections of the interface
specification and the RTL patch, with the aim of breaking it. The review ran
a directed testbench of its own on the patched RTL, outside the repository
and not kept: 21 runs of 366,206 cycles in all, with 1,951,295 checks and no
error. Six faults planted in copies of the patch were each caught. Launching
stayed off, ``TIME_SHIFT`` stayed at 0 and the heap never filled in those
runs.

.. list-table:: Findings on release 1.1
   :header-rows: 1
   :widths: 6 31 8 27 18 10

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - state
   * - R4-01
     - The outcome table's bounds, for single records at 14 offsets from s-30
       to s+1 with the page's next crossing 100 cycles after the strobe.
     - none
     - The bounds hold as specified. Each page's next crossing is inserted
       once with its new time, and no Bloom discard follows.
     - testbench run ``epochs`` of release 1.1 (offsets s-16, s-15, s-5,
       s-4, s-2 and s-1)
     - 1.0 n/a, 1.1 not a fault, 1.2 not a fault, 1.3 not a fault
   * - R4-02
     - The release 1.0 testbench run ``epochs`` checks the release 1.0
       outcome table and fails on the patched RTL with 6 errors.
     - medium
     - The testbench patch rewrites the run to the new table, with the
       expected ``RPT_EPOCH`` and ``SLICE_CNT`` changes for each offset.
     - testbench run ``epochs`` of release 1.1
     - 1.0 n/a, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - R4-03
     - A restart write of ``EPOCH_LEN`` against a strobe due in cycle n.
       The release 1.0 text said that the restart cancels a strobe in R+5,
       but it cancels the one in R+6, and one in R+5 takes place.
     - low
     - The Epoch section and the table of requests that meet are corrected.
       The RTL did not change here.
     - testbench run ``epochs`` of release 1.1
     - 1.0 open, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - R4-04
     - The read rule of the reports that a slice drops at its filter clear,
       with reads in s-1, s and s+1.
     - none
     - The rule holds as specified (included from R = s+1).
     - testbench run ``epochs`` of release 1.1, reads timed against the
       counter's event
     - 1.0 n/a, 1.1 not a fault, 1.2 not a fault, 1.3 not a fault
   * - R4-05
     - The read rule of ``RPT_EPOCH``, for a report flushed at the strobe and
       for one dropped on arrival.
     - none
     - Both follow the rule of the top's counters with the events that the
       specification names.
     - testbench run ``epochs`` of release 1.1
     - 1.0 n/a, 1.1 not a fault, 1.2 not a fault, 1.3 not a fault
   * - R4-06
     - Whether every report is counted exactly once, as decided, dropped at
       the intake or dropped at a slice clear.
     - none
     - The identities held at every quiet point. The register details now
       give the sum that a user can check from the registers alone.
     - testbench run ``epochs`` of release 1.1, the change of each counter
       for every record of the table
     - 1.0 n/a, 1.1 not a fault, 1.2 not a fault, 1.3 not a fault
   * - R4-07
     - Records that wait in the conflict queue, at t from s-17 to s-1.
     - none
     - Each behaves as a record that issues directly when it leaves the
       queue, as specified.
     - testbench run ``epochs`` of release 1.1, two pages of one slice
       that meet in a bank, the second issuing after the strobe
     - 1.0 n/a, 1.1 not a fault, 1.2 not a fault, 1.3 not a fault
   * - R4-08
     - Four slices reporting in one cycle across the strobe, with one and two
       reports each.
     - none
     - A group may be split between the intake's drops and the slices'
       drops by the round-robin order. Every page enters the new heap once.
     - testbench run ``epochs`` of release 1.1, four slices reporting in
       one cycle
     - 1.0 n/a, 1.1 not a fault, 1.2 not a fault, 1.3 not a fault
   * - R4-09
     - Queues full at the strobe: an intake flush of 16 reports, full report
       queues at the clear and takes dropped in s+1 to s+7.
     - none
     - No report of the new epoch is dropped and none of the old epoch
       survives.
     - testbench run ``epochs`` of release 1.1 fills one slice's report
       queue at the strobe, and run ``flush`` of releases 1.2 and 1.3 flushes
       16 reports from the intake queue at the strobe.
     - 1.0 n/a, 1.1 not a fault, 1.2 not a fault, 1.3 not a fault
   * - R4-10
     - A reset at nine points from s-12 to s+9, with reports queued in the
       slices and the intake.
     - none
     - Both new counters read 0 after the reset and no earlier report is
       transferred or decided.
     - testbench run ``resets`` of release 1.1, resets 1 cycle before and
       1, 3 and 7 cycles after the strobe
     - 1.0 n/a, 1.1 not a fault, 1.2 not a fault, 1.3 not a fault
   * - R4-11
     - A report of the old epoch inserted into the new heap or setting the
       new Bloom filter, checked at every decision of random traffic with
       restarts over 14 to 18 strobes a run.
     - none
     - Never seen.
     - testbench run ``restarts`` of releases 1.2 and 1.3, random traffic
       with 12 timer restarts over 15 strobes.
     - 1.0 n/a, 1.1 not a fault, 1.2 not a fault, 1.3 not a fault
   * - R4-12
     - The length of the intake's drop window. A window of 6 cycles keeps the
       report transferred in s+6 and brings back the fault of R2-03.
     - none
     - 7 is needed. A window of 8 behaves the same, because no report can be
       transferred in s+7. The value is now a named constant with its reason.
     - testbench run ``epochs`` of release 1.1, the record at s-5
     - 1.0 n/a, 1.1 not a fault, 1.2 not a fault, 1.3 not a fault
   * - R4-13
     - The slice's new clear count sits behind the report queue's push
       logic, which makes ``lost_queue`` the deepest path of the report
       stage. Before repair it missed the period by 154 ps.
     - medium
     - None. The ECO stage's repair closes it, and the sign-off slack of the
       slice's ECO layout judges it.
     - whole sign-off of the slice's ECO layout, slack
     - 1.0 n/a, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - R4-14
     - The intake's new drop count starts from the strobe, whose net also
       clears the 2,048 Bloom bits. Before repair it missed the period by
       740 ps.
     - medium
     - The ECO stage hangs the new loads of every start net behind a buffer
       of their own and lets the repairs buffer only new nets, so the new
       logic takes the strobe from its own branch. A first layout without
       this had buffered the strobe's net to the slices and put the top's
       side of ``cfg_epoch`` 7.5 ps over the slice's input budget.
     - whole sign-off of the top's ECO layout, slack and goals, and flat
       timing's budgets (``make eco1-flat-timing``)
     - 1.0 n/a, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - R4-15
     - The ECO's size against the goals of the top's ECO configuration.
     - low
     - The goals were set from the patch's synthesized growth before the
       layout run. The whole sign-off judges them.
     - whole sign-off of the top's ECO layout, goals
     - 1.0 n/a, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - R4-16
     - Style of the new lines: an unnamed 7, one line over the files' length
       and a comment that strings facts together.
     - low
     - Fixed in the patch.
     - none (style is not checked)
     - 1.0 n/a, 1.1 fixed, 1.2 fixed, 1.3 fixed
   * - R4-17
     - ``SLICE_CNT`` counter 4 now counts two causes that software cannot
       tell apart.
     - low
     - None. The specification names both causes and the bound of 4 drops
       per clear.
     - testbench run ``epochs`` of release 1.1
     - 1.0 n/a, 1.1 open, 1.2 open, 1.3 open
   * - R4-18
     - The changed sections of the interface specification against the
       patched RTL.
     - none
     - Consistent on every point read. The sentence of R4-06 was added.
     - the runs above
     - 1.0 n/a, 1.1 not a fault, 1.2 not a fault, 1.3 not a fault
   * - R4-19
     - The release 1.0 testbench run ``registers`` treats 0x048 as unmapped
       and passes only because no drop has happened by then.
     - low
     - The testbench patch moves 0x048 to the read-only counters.
     - testbench run ``registers`` of release 1.1
     - 1.0 n/a, 1.1 fixed, 1.2 fixed, 1.3 fixed

Faults of release 1.2
---------------------

Four faults of release 1.2 were found after its release run, each on a
rule of the requirements or of the interface specification. Release 1.3
mends them, with the RTL and testbench changes as patches in
``eco/release13/``, and lays every level out anew.

.. list-table:: Faults of release 1.2
   :header-rows: 1
   :widths: 6 31 8 27 18 10

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R5-01
     - ``rst_n`` falls 10 ps before the clock edge that ends a cycle in
       which a near write is presented. ``s_wr_valid``, gated with the raw
       pin, falls inside the controller's setup window, and the same holds
       for ``n_rd_req_valid``, ``n_rd_ret_credit``, ``s_cmt_req`` and
       ``w_reg_ack``. The constraints bounded that path with a one-period
       maximum delay and no hold check.
     - high
     - The five outputs are ANDed with a reset register behind the
       synchronizer for each port edge, and change only at a clock edge.
       They are low from the third edge after the pin falls, when the
       logic behind them is in reset. The exception on ``rst_n`` covers
       only its path into the synchronizer.
     - testbench run ``reset_status``
     - 1.0 open, 1.1 open, 1.2 open, 1.3 fixed
   * - R5-02
     - ``DRAIN_CYCLES`` written to 200 early, window closed, then written
       to 60000. ``STATUS`` reads 0x08000000 while the copy engine keeps
       its window closed.
     - medium
     - A closed flag beside the top's drain count is set once the count
       reaches ``DRAIN_CYCLES`` and is cleared only by reset, and bit 27 is
       ANDed with its inverse.
     - testbench run ``reset_status``
     - 1.0 open, 1.1 open, 1.2 open, 1.3 fixed
   * - R5-03
     - A flat run in mode ``func`` with setup -12 ps and hold -9 ps at SS
       and hold -25 ps at FF passed ``make flat-timing``, which compared
       only the partition ports' slack and budgets.
     - medium
     - Every flat-timing target fails on negative setup at SS or hold at
       SS or FF in either mode, with the budget check kept.
     - ``make test-checks`` (``tests/cases/flat_func_bad``,
       ``flat_shift_bad``)
     - 1.0 open, 1.1 open, 1.2 open, 1.3 fixed
   * - R5-04
     - The memories were timed at SS and FF from their typical view with a
       10% derate that was not derived. The kit's flops scale their
       clock-to-output by up to 1.60 at SS, so the register-file read was
       about 128 ps later than timed. Release 1.2's slice reads -20.0 ps
       of setup with the derived derates.
     - high
     - Derates derived in the specification (section Timing, Memory
       derates) and checked by ``make memory-derate``. Every level is laid
       out again with them and meets its targets.
     - ``make memory-derate``, the whole sign-off runs and flat timing of
       release 1.3
     - 1.0 open, 1.1 open, 1.2 open, 1.3 fixed
