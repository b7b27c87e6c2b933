========================
Cleat-HPM specification
========================

Design
======

Cleat-HPM is the hot-page tracking and migration engine of the processor's
tiered memory controller. There is one engine per processor. It watches the
requests of the four CXL x16 far-memory links, counts the accesses to each
4 KB far page in a count-min sketch per link, and keeps the pages whose
estimate crosses a programmed threshold as migration candidates. The hottest
candidates are copied into free frames of the eight-channel DDR5-4800 near
tier. A remap is committed to the memory controller only after a copy pass in
which no copied line was written again.

The engine runs on the memory controller's clock, 1.2 GHz, which is half the
2.4 GHz DRAM clock. It is built in ASAP7 as a top level with five hardened
partitions: four sketch slices, one per link, and one copy engine. The ports
and registers are specified in the Cleat-HPM interface specification.

Operation
---------

Each link presents two 48-bit access records per cycle. The top registers them
at the north edge and passes them to the slice of that link. Write records
also go to the copy engine, which uses them to find lines that change during a
copy. A slice hashes the page of each record into four rows of saturating
counters and adds one to a counter in each row. The minimum of the four
counters is the page's estimate. When the estimate reaches the threshold, the
slice reports the page and the epoch-relative time of the crossing to the top.
All counters are halved at each epoch strobe, and the estimate therefore
follows the recent access rate.

The top filters the reports, keeps the candidates in a min-heap ordered by
crossing time, and pops the earliest one whenever the copy engine has a free
migration slot and a free near frame is available. The copy engine reads the
64 lines of the far page over the link, writes them to the near frame, and
copies again the lines that were written during the pass. When a pass ends
with no such line, it asks the DDR5 controllers to commit the remap.

Throughput
----------

The engine accepts 8 records per cycle, two per link, in every cycle and never
applies backpressure to the links. A migration moves one 64-byte line per
cycle in each direction, so a 4 KB page takes 64 cycles plus the link's read
latency. Up to 8 migrations are in flight at once.

Levels and sizes
================

.. list-table:: Levels
   :header-rows: 1

   * - level
     - module
     - instances
     - cells, estimate
     - cells, synthesis
     - macros
     - signal layers
   * - slice
     - ``hpm_slice``
     - ``u_slice0`` to ``u_slice3``
     - 62,000 each
     - 67,151 each
     - 32 ``fakeregfile_64x64``
     - M1 to M5
   * - copy engine
     - ``hpm_copy``
     - ``u_copy``
     - 40,000
     - 31,119
     - 8 ``fakeregfile_128x64``
     - M1 to M6
   * - top
     - ``hpm_top``
     - none
     - 35,000 of its own
     - 27,471 of its own
     - ``fakeram_256x128``, ``fakeram_256x64``
     - M1 to M7

The engine holds 138 macros and about 323,000 cells by the estimate. The
synthesis of the release gives 326,396 logic cells at depth 4 (run record
"Release 1.0"). M8 and M9 carry power only.

Sketch depth
------------

The sizing parameter is the sketch depth ``SKETCH_ROWS`` of ``hpm_slice``. Its
default of 4 is set in the slice RTL and is not overridden at instantiation.
The accepted range is 2 to 5. The depth changes the accuracy of the estimate
only. It does not change throughput, the ports or the register map, and the
seeds of rows beyond the depth read 0. Depth 2 removes about a third of a
slice's cells and half of its macros. Each row therefore costs 8 macros and
about 10,300 cells per slice by the estimate.

.. list-table:: Size by sketch depth
   :header-rows: 1

   * - ``SKETCH_ROWS``
     - macros
     - slice cells, estimate
     - slice cells, trial synthesis
     - engine cells, from trial synthesis
   * - 2
     - 74
     - 41,300
     - 41,443
     - 231,000
   * - 3
     - 106
     - 51,600
     - 53,029
     - 280,000
   * - 4
     - 138
     - 62,000
     - 64,459
     - 327,000
   * - 5
     - 170
     - 72,200
     - 75,985
     - 375,000

The trial syntheses of the slice ran without the flow's policy of keeping
every register, which adds about 4% at depth 4. The engine column scales them
by that 4% and adds the copy engine and the top as synthesized.

Only depth 4 gives the specification's 138 macros. The cells are counted at
the first full synthesis. The depth moves off 4 only if another depth brings
the total nearer 320,000 cells, and that decision is recorded in the run
records with the measured counts of both depths. The synthesis of the release
gives 326,396 logic cells at depth 4, about 6,000 above, while depth 3 falls
about 40,000 below. Depth 4 is the nearest and stays.

Clocking and reset
==================

There is one clock, ``clk``, at every level. It runs at 1.2 GHz (833 ps) in
mode ``func`` and at 100 MHz in mode ``shift``. No clock is divided or
generated inside the engine. The clock pin is on the south edge of the top,
the side of the memory controller.

There is one reset, ``rst_n``, active low. At the top pin it is asynchronous.
It passes the two-flop synchronizer ``u_rst_sync`` and is then registered once
for each slice, the copy engine, each link's ingress, the register port, the
top's core logic and each port edge (north, south and west). Each partition
registers it again next to its pin and uses it as a synchronous reset. The
top therefore leaves reset in cycle 3 and the partitions in cycle 4, counted
from the first cycle with the pin high.
Every functional flop has a synchronous reset or is a pure datapath flop,
because the ASAP7 scan flops have no asynchronous reset.

The outputs that carry a valid, request, acknowledge or credit
(``n_rd_req_valid``, ``n_rd_ret_credit``, ``s_wr_valid``, ``s_cmt_req`` and
``w_reg_ack``) are each ANDed with the reset register of their edge, and
change only just after a rising edge of ``clk``. The edge registers take the
synchronized reset at the same edge as the top's regions and the partitions'
reset registers, and the copy engine's logic is reset one edge later. Each
output is therefore low no later than the cycle in which the logic behind it
is in reset. The constraints keep an exception on ``rst_n`` only for its
asynchronous path into the synchronizer's first stage, and the gated outputs
are timed as ordinary register-to-output paths. The minimum low time of the
pin, and the behaviour at the ports during and after a reset, are given in the
interface specification, section Reset.

Clock distribution
------------------

Every register of the engine, in the top and in the partitions, is clocked at
the same mean arrival, so that no path between levels gains or loses time by
skew and the 5% derates apply to as short a clock as the floorplan allows.
The structure follows the floorplan:

- The clock pin lies in the middle of the south edge, under the middle of the
  copy engine. Its buffer is the root of the trunk.
- The root drives three branches: west and east along the south strip, each
  midway between the clock pins of its two slices, and north over the copy
  engine on M7 to the bottom of the centre column.
- Each slice has its clock pin in the middle of its south edge, over the south
  strip, and the copy engine in the middle of its north edge, under the north
  branch. Each partition pin has a buffer of its own at the pin.
- The north branch drives two taps, one for the registers of the centre column
  and one for the pin registers of the north strip and the register port. The
  tree builder builds the trees below the taps only.

The slices have the deepest trees, so their registers set the arrival. The
copy engine's pin buffer and each tap get delay cells ahead of them until
their registers' mean arrival is within 10 ps of the slices'. The tree builder
does not balance a gated branch against the free-running ones, so each clock
gate of the top is moved to the tree net that brings its registers nearest to
the free-running mean. Each memory is fed from the tree net that brings it
nearest to 50 ps ahead of the registers. The
placement's estimate of the wires differs from the routed wires by up to 45 ps
on the top's trees, so the groups are balanced again on the extracted
parasitics of the routed database, before any hold repair at the top.

The stock tree put the registers at 739 ps on average at the slow corner, so
the aim was about half of that, 370 ps, split as the table gives.

.. list-table:: Latency budget at the slow corner, late arrival (ps)
   :header-rows: 1

   * - part
     - aim
     - measured
   * - clock pin to a slice's pin: root, branch of 200 um, pin buffer
     - 120
     - 137
   * - slice's own tree, mean (range)
     - 250
     - 296 (203 to 319)
   * - slices' registers, mean
     - 370
     - 429 to 432
   * - copy engine's own tree, mean (range)
     - 200
     - 161 (138 to 183)
   * - copy engine's registers, mean
     - 370
     - 438
   * - centre column's tap tree
     - 150
     - 148 to 158
   * - north strip's tap tree
     - 170
     - 161 to 167
   * - top's registers, mean (free-running, gated)
     - 370
     - 428, 423
   * - every register of the engine, mean
     - 370
     - 431

The groups' means lie within 10 ps of each other at the slow corner, and at
the fast corner the top's registers arrive at 284 ps, the copy engine's at 289
and the slices' at 296 to 299 on average. The delay cells, 23 at the tree step
and 36 after the routed balance, make up the difference between each group's
own path and the slices'. The total misses the aim by 61 ps, mostly in the
slice's own tree, whose nine levels of SLVT buffers over 12,784 registers and
32 memories came out 46 ps deeper than planned. The memories are clocked from 7 ps
after to 92 ps ahead of the registers' mean in the slice, from 22 ps after to
16 ps ahead in the copy engine, and 23 to 70 ps ahead at the top, against the
50 ps aimed at. A path
between two groups pays the late derate on its launch clock and the early
derate on its capture clock beyond their common part, about 2 x 5% x 431 = 43
ps now against 74 ps with the stock tree.

The measured figures come from the layout and the flat timing of commit
9794bf7, whose run record is "Clock trunk: the clock distribution planned from
the floorplan": the trees' own latencies at the tree step, and the arrivals
from flat timing with extracted parasitics.

The slices' trees use SLVT buffers in clusters of up to 64 sinks within 80 um,
and so do the copy engine's. With the stock RVT buffers the slice's tree was
12 levels and 379 to 391 ps deep, and the copy engine's 254 to 272 ps.

The pin registers of the north strip and the register port are the top's port
registers. They hang on one tap, whose tree's skew was 6.1 ps at the tree
step, against the specification's limit of 5% of the period (41.65 ps) around
their mean.

Modes and test
==============

The engine has two modes. Mode ``func`` holds ``scan_en`` at 0 and mode
``shift`` holds it at 1.

The design is fully scanned. Every level declares ``scan_en``,
``scan_in[7:0]`` and ``scan_out[7:0]`` in its RTL, with the outputs tied low
there. Flops are replaced by ``SDFH`` scan flops after the floorplan and
stitched by location after a first placement. The top has 48 chains. The
partitions' chains pass through the top to their pins on the south edge.

.. list-table:: Scan chains at the top
   :header-rows: 1

   * - chains
     - level
   * - 0 to 7
     - top logic
   * - 8 + 8i to 15 + 8i
     - slice i, i = 0 to 3
   * - 40 to 47
     - copy engine

No chain holds more than 2,000 flops. The first placements gave chains of at
most 1,470 flops in a slice and 853 in the copy engine. A full load at
100 MHz takes at most 20 us.

Clock gating uses the ASAP7 integrated clock gate behind the wrapper
``hpm_clock_gate``, whose test enable is ``scan_en``. The gated groups are:

- in each slice, the per-bank flag and update registers, the conflict queue
  entries and the filter entries,
- in the copy engine, each slot's page and frame registers and its state,
  bitmaps and count, the 512-bit return register and both skid buffers,
- in the top, the heap node registers, the free-frame registers and the
  register file.

SRAMs are instantiated only through the wrappers ``hpm_sram_64x64``,
``hpm_sram_128x64``, ``hpm_sram_256x128`` and ``hpm_sram_256x64``, and the
synchronizer only through ``hpm_sync``. Read data is valid in the cycle after
the read enable and holds while no read is issued. A read of the word being
written returns the old word, and the RTL relies on nothing else. Both clock
pins of a register file are tied to ``clk``.

Sketch slice
============

A slice receives the two records of its link from the top's ingress register.
Each valid record adds 1 to one counter in each of the ``SKETCH_ROWS`` rows
while tracking is enabled. The write and line fields are not used by the
slice.

Rows and hash
-------------

A row holds 2,048 saturating 16-bit counters in 8 banks of
``fakeregfile_64x64``, four counters per 64-bit word. Bit j (j = 0 to 10) of
the row index of page p in row r is the parity of
``(p ^ seed[r]) & MASK[r][j]``. Index bits [10:8] select the bank, [7:2] the
word and [1:0] the counter, and counter c is word bits [16c+15:16c]. The
masks differ per row, and two pages that share a counter in one row rarely
share one in another. The seeds reset to 0.

.. list-table:: Hash masks ``MASK[r][j]``, 40 bits, hexadecimal
   :header-rows: 1

   * - j
     - row 0
     - row 1
     - row 2
     - row 3
     - row 4
   * - 0
     - 545aa0d9bd
     - 5cac23c31c
     - 48f5222765
     - 126c5fb51a
     - 15eb378415
   * - 1
     - 38af440078
     - f990494dfa
     - f786cef40e
     - 77366e51e2
     - 39a6f41edb
   * - 2
     - a6ed74a827
     - 549500a0c5
     - 39d8cbfe1c
     - 6ce29c7d30
     - ada61d6b75
   * - 3
     - f588437bbe
     - e1428393e4
     - 68570dbdf3
     - c4ca38e3cb
     - dd1ad230ed
   * - 4
     - 08d6121d2c
     - 2b06866c2c
     - 65c48e0c66
     - 7203838012
     - 23ce6db673
   * - 5
     - 5c43c45fc3
     - f6a3d79696
     - daaa292a63
     - 73d575291b
     - a02b26faaa
   * - 6
     - 4209b29253
     - 5551acbc6d
     - 2b702cefe4
     - d4cc962558
     - 9ffdff2dc1
   * - 7
     - 947da87969
     - ec581851a2
     - 2359e07aaf
     - aeb3c2415f
     - e41b728336
   * - 8
     - b875291cc9
     - 9db2dbaaf1
     - dd30b6e727
     - 4e835cead3
     - ab9b2629f4
   * - 9
     - 28a8581447
     - d60e38b052
     - 4181576bfa
     - b98637ca77
     - 54c465f22a
   * - 10
     - b88f420900
     - bb49c6a410
     - ad48fb126b
     - 364626e504
     - 6c2a936e09

Pipeline
--------

In the table, c is the cycle in which a record is at the slice's pins and the
record issues without waiting.

.. list-table:: Slice pipeline
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - S0
     - c
     - pin registers of the records, the configuration inputs and the reset
   * - S1
     - c+1
     - row indexes, same-page check of the two lanes, page and bank compares
       with the conflict queue
   * - S2
     - c+2
     - issue of up to two update groups, merges into queue entries, entry
       allocation and drops. The S1 compares are corrected here for the
       entries allocated and freed at the end of the previous cycle, so a
       page never takes a second entry and never merges into a freed one
   * - S3
     - c+3
     - the issued groups registered beside each row
   * - S4
     - c+4
     - bank command, with the halved flag read and set, the sweep, the
       forward compare and the register-file read address
   * - S5
     - c+5
     - read data, word forward, halving, saturating add, write register
   * - S6
     - c+6
     - register-file write, and each row's new counter compared with the
       threshold
   * - S7
     - c+7
     - filter and report queue check, push
   * - port
     - c+8
     - earliest cycle with the report on ``rpt_valid``

A group that issues from the conflict queue in cycle i has its S3 to S7 in
i+1 to i+5, and its report can leave in i+6.

Issue
-----

If both lanes carry the same page in one cycle, they form one new record of
count 2. Otherwise each lane is a new record of count 1. The conflict queue
has 16 entries. An entry holds a page, its row indexes, a count from 1 to 255
and an age, and at most one entry holds a given page. In issue cycle i:

1. A candidate is blocked if its bank in any row is blocked in cycle i.
2. A new record whose page has a queue entry does not issue by itself. It adds
   its count to the entry if the sum stays at most 255, and is dropped
   otherwise.
3. The eligible candidates are the entries that are not blocked and the new
   records that are neither blocked nor held by an entry, in the order
   entries oldest first, then lane a, then lane b.
4. The first group is the oldest eligible candidate. The second group is the
   oldest other eligible candidate that shares no bank with the first in any
   row.
5. An entry issues with an increment of its count up to 4. The remainder stays
   in the entry, which is freed when its count reaches 0.
6. An entry that issues and takes a merge in the same cycle moves behind every
   other entry held at the start of the cycle, and ahead of the entries
   allocated in it. Otherwise an entry keeps its place, and a remainder above
   4 issues again first.
7. A new record that neither issues nor merges takes a free entry, lane a
   first, from the entries free at the start of the cycle, and is dropped if
   none is free. A new record that issues as the second group needs no entry
   and is not dropped.

A dropped record adds its count to the blocked-bank drop counter if it was
blocked in that cycle, and to the full-queue drop counter otherwise. Two groups
of one cycle do not share a bank and cannot touch the same word. The records
counted add the increments of both groups. A simulation of these rules with
full load, uniform random pages and 4 rows dropped 1 to 2 records per million
cycles over 2,000,000 cycles. The workload run of the testbench measures the
drops in its window.

Counting rule
-------------

The group issued in cycle i is applied in its S4 cycle i+2. It adds its
increment to its counter in each row, saturating at 0xFFFF. Groups are
applied in the order of their S4 cycles, and the minimum over the rows of the
new values, right after the group's own increment, is the group's estimate.

For a strobe at the slice pins in cycle e, every counter is halved, rounded
down, in S4 cycle e+4, before the increments of that cycle. Groups issued in
e+2 or later count after the halving, and groups issued in e+1 or earlier
before it. For records that issue directly, a record at the pins in cycle e or
later counts after the halving. A record waiting in the conflict queue counts
when it issues. A counter at 0xFFFF stays there, and halving gives 0x7FFF. The
reference model reproduces this rule bit for bit.

Word forward
------------

A group may read a word that an older group or the sweep is still writing. On
a bank and word match with a write in flight, the in-flight 64-bit word
replaces the read word. The forward is by word, not by counter, because a
halving write rewrites all four counters of the word. Only the word is
forwarded. The decision to halve uses the word's halved flag as read and set
in the group's own S4 cycle. Groups on one word in consecutive cycles both
count, in issue order, and each word is halved once per epoch. The read,
forward, select and saturating add loop in S5 is the slice's critical path,
and its logic is placed beside each row's 8 banks.

Lazy halving and sweep
----------------------

A halved flag per word, 64 per bank, records whether the word has been halved
in the current epoch. All flags are cleared in S4 cycle e+4. The group or
sweep that first reaches a word in an epoch halves all four counters and
writes the whole word. Later groups write only their counter's 16 bits with
the mask.

Each bank has a sweep pointer from 0 to 64, which returns to 0 at the strobe.
In each S4 cycle the pointer steps over a word whose flag is set. If the flag
is clear and no group uses the bank, the sweep halves the word, sets its flag
and steps on. Otherwise the pointer waits. A pointer at 64 ends the sweep.
The step test reads the flags as they stood at the start of the cycle, so a
flag set by a group counts from the next S4 cycle. In the strobe's S4 cycle
the clear acts first, and the sweep can already halve word 0 there.

From epoch count 512, a bank is blocked to new groups in an odd cycle of the
epoch count if its sweep had not ended at the start of the cycle before. A
sweep that ends in an even cycle therefore still blocks the next odd one. The
sweep gets at least every other cycle of the bank, and each sweep ends by
epoch count 642. The minimum epoch of 1,024 cycles leaves room for it.
Blocking only every other cycle keeps a page that is present in both lanes of
every cycle from starving the sweep of its banks. Such a page waits in its queue entry in the
blocked cycles and issues in groups of 4, and nothing is dropped. A stream
that brings a new page to one bank in every cycle cannot merge. It fills the
conflict queue in the blocked cycles and loses records until the sweep ends,
at most 64 per bank per epoch, and the drop counters count every one.

Reset clears no register file. After a reset each bank's sweep writes zeros
into every word, and a group that reaches a word not yet cleared treats it as
zero and writes the whole word. A strobe while a bank is still clearing does
not halve that bank. Clearing ends about 70 cycles after reset on an idle link
and by epoch count 642 under any load. With the minimum epoch it cannot meet
a strobe. The end of a slice reset acts as a strobe. The clearing sweep starts
as the slice leaves reset, and the strobe at the end of the reset does not
restart it.

Epoch count and report time
---------------------------

The epoch count is 0 in cycle e+2 and rises by one per cycle until the next
strobe. The report time of a group issued in cycle i is
min(0xFFFF, (i - e - 2) >> shift). For a record that issues directly this is
(c - e) >> shift, in which the pin cycle of the strobe counts as 0. All
reported pages passed the same threshold, and an earlier crossing means a
higher access rate.
The estimate itself carries no rank and is not reported.

Reports
-------

A group crosses when the new counter of each row is at least the threshold,
compared in S6. A threshold of 0 makes every group cross. In S7 the
crossings of the first and then of the second group are checked:

1. A page that is in the recently-reported filter, or waiting in the 4-entry
   report queue including the head being accepted in this cycle, is neither
   reported nor counted.
2. Otherwise, if the filter entries, the queue entries and the reports pushed
   earlier in the cycle add up to 32 or more, the crossing is lost to a full
   filter and counted.
3. Otherwise, if the queue entries and the reports pushed earlier in the cycle
   add up to 4 or more, the attempt is counted and the page is raised again at
   its next crossing access.
4. Otherwise the report is pushed at the tail of the queue.

``rpt_valid`` and ``rpt_data`` come from the queue's head registers.
``rpt_ready`` acts directly. A transfer in cycle j removes the head at the end
of j and puts its page into the filter. A removal does not make room for
the pushes of the same cycle. At most one report leaves per cycle and up to
two enter. Each queued report keeps a place in the filter, and the 33rd page
that crosses in an epoch is counted as lost.

The filter is cleared at the end of cycle e+6, the S7 cycle of the last group
that counts before the halving, which issued in e+1. The report queue is
emptied in the same cycle, because its reports belong to the epoch that the
strobe ended. The reports still queued and those pushed in e+6 are dropped and
counted with the attempts on a full report queue, at most 4 per clear. A
report accepted in e+6 leaves the queue, does not enter the new filter and is
dropped by the top. In release 1.0 the report queue is not cleared, and a
waiting report is delivered with its old time and enters the new filter when
it is accepted.

Registers and counters
----------------------

A write at the slice pins in cycle w updates the register at the end of w+1.
A new seed hashes the records at the pins from w+1 on, and entries already in
the conflict queue keep their indexes. A new threshold applies to groups
issued in w-2 or later, and a new time shift to groups issued in w+3 or later.
With tracking off the records are ignored, but entries already in the queue
still issue. The threshold resets to 256 and the time shift to 0.

Each slice keeps five 32-bit wrapping counters: records counted, records
dropped on a full conflict queue, records dropped on a blocked bank, reports
lost to a full filter, and report attempts that found the report queue full.
The last one also counts the reports dropped at the filter clear, which
release 1.0 does not drop. A read select at the pins in cycle k gives on
``sts_rdata`` in k+2 the value held in k+1.

.. list-table:: Slice counter updates
   :header-rows: 1

   * - counter
     - changes at the end of
   * - records counted
     - issue cycle + 2
   * - dropped on a full conflict queue
     - issue cycle + 1
   * - dropped on a blocked bank
     - issue cycle + 1
   * - reports lost to a full filter
     - S7 cycle + 1
   * - report attempts on a full report queue
     - S7 cycle + 1
   * - reports dropped at the filter clear
     - e+7

Top
===

Record ingress
--------------

Each link's two records are registered at the north edge above the link's
slice and passed to the slice. Valid write records are registered once more
in the north strip and sent to the copy engine. Tracking enable does not
affect this path.

Register block
--------------

The register port enters at the west edge into pin registers, passes a
halfway register in the north strip, and reaches the register block in the
center column. A request takes 12 cycles from the pins to the acknowledge, and
one request is handled at a time. The register block drives the slices'
configuration bus, which carries a register number and 40 bits of data to all
four slices at once, and selects the slices' and the copy engine's read data.
The bus crosses up to 320 um of the north strip to slices 0 and 3 and is
therefore registered once more beside each slice, equally for all four. The
epoch strobe and the tracking enable are not delayed, and the strobe reaches
every slice in the same cycle as the heap and the Bloom filter.

Epoch timer
-----------

A down counter reloads with the epoch length minus 1 and strobes ``epoch`` for
one cycle when it passes 0. The strobe is one register that drives each
slice, the heap and the Bloom filter in the same cycle. A write of the epoch
length restarts the counter.

Report intake
-------------

The top captures the four report ports in registers and gives ``rpt_ready``
from a register to at most one slice per cycle, round robin, starting after
the last slice served. A grant is given only if the 16-entry intake queue has
room for it and for the grants of the two cycles before. A single slice can
deliver one report per cycle. The intake decides at most one report every
two cycles, in queue order.

A report is discarded and counted when its page is active in the copy engine
or launching, is among the 16 most recently committed pages, or hits the
Bloom filter, in this order. These checks are made when the report is
inserted into the heap.

The Bloom filter holds 2,048 bits with two indexes, ``h0 = page[10:0] ^
page[32:22]`` and ``h1 = page[21:11] ^ {4'b0, page[39:33]}``. A report hits
when both bits are set. Both bits are set when a page is inserted into the
heap, and the filter is cleared at the epoch strobe. The filter lets a page
that spans links, and so is reported by several slices, enter the heap once. A
false positive only loses a candidate and is counted. At 128 inserts per epoch
the false positive rate is about 1.4%.

A report belongs to the epoch of its crossing. At the strobe the intake drops
every report that it holds in its capture registers, queue and check stage,
and for the seven cycles after the strobe it drops the reports that arrive
from the slices. These reports were transferred at the slice ports from the
strobe cycle to six cycles after it, before the slices emptied their report
queues at the filter clear, and belong to the old epoch. Each dropped report
is counted in ``RPT_EPOCH``. A page that crossed late in an epoch therefore
enters the new heap only through a crossing in the new epoch, ranked by its
new time.

Release 1.0 drops no report at the strobe. A report decided after the strobe
is inserted into the new heap with the time of its crossing in the old epoch
and sets the new Bloom filter, and its slice has already put the page into
its new filter if it handed the report over after its filter clear. The page
is then a candidate of the new epoch once, ranked by its old time, and its
crossings in the new epoch do not enter the heap.

The recently-committed list holds the far pages of the 16 most recent commit
requests, taken at the rising edge of the copy engine's commit request,
oldest out first.

Candidate heap
--------------

The heap is a 512-entry min-heap ordered by ``{time[15:0], slice[1:0]}``, so
the root is the earliest crossing and ties go to the lower slice. Entries
equal in both fields leave the pop order free. A node is 64 bits,
``{spare[7:0], key[15:0], page[39:0]}`` with the slice index in
``spare[1:0]``. The root is a register. Nodes 1 to 511 are in
``fakeram_256x128``, two siblings per 128-bit word, and one read fetches both
children. The macro is single-port without a write mask. A node is therefore
written together with its sibling's value read earlier, and each sift level
costs one read and one write.

An insert into a heap of n entries takes 2 cycles when n is 0, 3 when n is
odd and 4 when n is even, plus 2 for every level that the new node moves up.
Keys arrive almost in order, and an insert usually costs 3 or 4 cycles (3.48
on average over 128 ascending inserts in simulation). A pop takes 1 cycle to
read the last node and 2 per level sifted down. Pops that emptied a
128-entry heap took 13.0 cycles on average and 16 at most in simulation. A pop
goes before an insertion that wants the same cycle.

The heap is emptied at each epoch strobe. Four 32-entry filters let at most
128 reports enter per epoch, and the heap does not fill in normal operation. A
report that finds the heap full is dropped and counted.

Free-frame queue
----------------

The free-frame queue is a 256-entry FIFO of 40-bit near frames in
``fakeram_256x64``. Software pushes frames through the register port, and the
copy engine pushes back the frame of each aborted migration. The launcher
pops it. The head word is prefetched into a register. The SRAM port serves, in
order of priority, the copy engine's frame, the register frame and the head
prefetch. The register port sees the queue as full at 248 entries, which
leaves room for the frames of all 8 slots to come back.

Launcher
--------

The launcher pops the heap root when launching is enabled, the heap is not
empty, a frame is at the head of the queue, the copy engine is ready for a
descriptor and no other launch is in progress. From the pop until the copy
engine shows the page as active, the page is held in a launching register and
counts as active for the report checks. Two cycles after the pop the page is
checked again against the active pages and the recently-committed list. If it
passes, the frame is taken from the queue and the 80-bit descriptor
``{near_frame, far_page}`` goes to the copy engine over a valid and ready
port. If it fails, the page is dropped and counted, and the frame stays in the
queue. Launches are one at a time, about 8 cycles apart.

Copy engine
===========

Slots and buffer
----------------

The copy engine has 8 migration slots. A descriptor takes the lowest idle
slot. Each slot holds the far page, the near frame, a state, a pass count, a
pending bitmap of the lines of the current pass not yet issued, a dirty
bitmap, and a count of its lines in flight, issued but not yet written near
or dropped. A line counts as requested once it is no longer pending in the
first pass, and every line counts as requested in later passes.

.. list-table:: Slot states
   :header-rows: 1

   * - state
     - meaning
   * - ``IDLE``
     - free
   * - ``COPY``
     - issuing the lines of a pass and writing them near
   * - ``READY``
     - the pass ended clean, and the slot waits for the commit port
   * - ``COMMIT``
     - the commit request is up, waiting for the acknowledge
   * - ``ABORT``
     - no more reads, waiting for the lines in flight
   * - ``RELEASE``
     - waiting to hand the frame back to the free-frame queue

The line buffer holds 128 lines in 8 ``fakeregfile_128x64`` macros, stripe g
holding bits [64g+63:64g] of every line. A buffer line index is also the 7-bit
read tag. Each read takes the lowest free line, which stays busy until its
near write is accepted or its return is dropped. One migration can use up to
64 lines and stream at one line per cycle. A table of 128 entries gives the
owner slot and line of each tag, and a 128-entry queue keeps the order of
arrival of the returns. Both are built from flops.

Reads, returns and writes
-------------------------

Far read requests leave at most one per cycle. The slots in ``COPY`` with
lines left in their pass are served round robin, starting after the last slot
served. A slot issues the lines of a pass in ascending order, lines 0 to 63 in
the first pass. A return is written into the buffer at its tag. Near writes
read the buffer in the order in which the kept returns arrived, across the
slots, one per cycle. The ready inputs of the read request and near write
ports drive a two-entry skid buffer at the output without a register, and
each port moves one transfer per cycle. With 8 migrations interleaved, return
latencies of 30 to 60 cycles and ready held high, a unit simulation of the
copy engine measured 1.000 reads and 0.998 near writes per cycle over 400
cycles.

Dirty tracking
--------------

A line is marked requested, and its dirty bit cleared, at the edge that loads
its read into the request output buffer, which is the end of its issue cycle.
That edge comes before the read's acceptance, and an early mark costs at most
an extra copy. A write record to a busy slot's page sets the dirty bit of its
line if the line is marked requested. The record passes exactly 5 register
stages from the top pin to the dirty bit: the ingress register and the
north-strip register in the top, then the copy engine's input register, slot
match register and the dirty bit itself. The slot match register compares
only the page with the busy slots. The dirty stage reads the requested mark as
it stands in that cycle, including a line marked at the same edge. A set wins
over a clear at the same edge. Records to a slot in ``COMMIT``, ``ABORT`` or
``RELEASE`` are ignored.

Passes and commit
-----------------

A pass issues only the lines latched at its start. The next pass is the dirty
bitmap as it stood at the end of the pass, and a line dirtied during a pass
waits for the next one. A slot thus has at most one copy of a line in flight.
A pass ends when no line is pending and none is in flight, which includes the
acceptance of the slot's last near write. The pass end is registered. A pass
that ended with a clean dirty bitmap puts the slot in ``READY``, and the slot
is not granted the commit port in the cycle its pass ends.

The commit port is granted to the lowest ready slot, and only once the
previous four-phase handshake has fully ended. A slot in ``READY`` checks its
dirty bitmap in each cycle, the grant cycle included, right before the
commit request register. If a bit is set, it starts another pass instead of
the request. Each further pass counts toward the pass limit. The commit
request holds ``{far_page, near_frame}`` until the acknowledge, and the slot
frees on it.

Abort
-----

A slot aborts when a pass ends with dirty lines, or the check in ``READY``
finds one, and its pass count has reached the programmed limit (default 4,
where the first pass is count 1). It also aborts on a poisoned return of one
of its tags while it is in ``COPY``. The slot stops issuing reads. A read
already in the output buffer stays valid until the link accepts it. Lines
already in the buffer are still written near, except the poisoned line, and
returns that arrive after the abort are dropped and credited. The slot hands
its frame to the free-frame queue only when it has no line in flight, and
``act_valid`` of the slot falls in that cycle. Several releasing slots hand
back one frame per cycle, lowest slot first. An aborted migration does
not commit.

Drain and credits
-----------------

After the engine's reset ends, no far read is issued until a drain counter
reaches the programmed drain time (default 4,096 cycles, longer than the
link's worst read latency). The window closes once and stays closed until the
next reset. A return whose tag is not outstanding, which covers every return
in the window, is dropped, credited and counted. Every return gets exactly one
credit pulse, two cycles after it arrives. The credit timing after a reset is
given in the interface specification, section Far read return.

Floorplan
=========

The outline is a 3:1 rectangle between the link layers to the north and the DDR
controllers to the south. One row of partitions stands under a strip along the
north edge: slice 0, slice 1, a center column, slice 2 and slice 3, west to
east. Slices 2 and 3 are mirrored, and each slice turns its report and
configuration pins toward the center. The center column holds the copy engine
at its south end over the south pins, and the top's logic and its two SRAMs
north of it.

Partition sizes
---------------

Cell area is estimated from an average of 0.14 um2 per cell, which follows
from about 20% flops (``SDFHx1``, 0.36 um2) and the rest near the size of a
``NAND2xp5`` (0.058 um2). The copy engine has a larger share of flops in its
bitmaps and 512-bit staging registers and is estimated at 0.155 um2 per cell.
Partitions start at 66% utilization.

.. list-table:: Partition areas (um2)
   :header-rows: 1

   * - level
     - cells, estimate
     - cells, first synthesis
     - macros
     - at 66%, estimate
     - at 66%, first synthesis
   * - slice
     - 8,700
     - 8,138
     - 7,490 (32 x 8.36 x 28.0)
     - 24,500
     - 23,450
   * - copy engine
     - 6,200
     - 3,907
     - 2,250 (8 x 8.36 x 33.6)
     - 12,800
     - 9,260
   * - top logic
     - 4,900
     - 3,516
     - 2,110 (16.72 x 84.0 and 16.72 x 42.0)
     - 10,600
     - 8,520

The shapes follow from the data flow:

- A slice is as tall as the row, with a core of 204.12 um (756 rows), and its
  width follows from its area, about 120 um by the estimate. In the release
  it measures 116.6 x 205.2 um.
- The copy engine's core is 146 um wide, the width that its north edge needs
  for about 1,470 pins on M5 and M3. Its height follows from its area, about
  88 um by the estimate. In the release it measures 147.1 x 66.2 um.
- The top's logic and SRAMs fit in the center column above the copy engine,
  which is as wide as the copy engine. The ingress registers and the
  pipeline flops of the long wires stand in the north strip.

Outline
-------

.. list-table:: Outline budget (um, latest layouts)
   :header-rows: 1

   * - direction
     - parts
     - total
   * - west to east
     - margin 2.16, four slices of 116.5, copy engine 147.1, four channels of
       7.56, margin 2.16
     - 647.8
   * - south to north
     - margin 2.16, slice 205.2, north strip 8.1, margin 2.16
     - 217.6

The die of the release is 648.2 x 220.3 um, a ratio of 2.94. With the
estimated areas it would be 667 x 218 um. The channels between neighbouring partitions are plain.
They are set to 7.56 um (140 sites), so that they stay within the
specification's 8 um after the layout tool moves each block onto its pin
tracks. The north strip is 8.1 um, 30 rows.

Slice arrangement
-----------------

A row's 8 banks stand as two stacks of 4 with their pins facing the row's lane
logic between them, the west stack mirrored (MY) and the east stack in R0. The
4 row groups stand side by side, back to back. With a core 115.4 um wide each
group is 28.9 um wide, which leaves about 11.6 um of lane logic between its
two stacks.
Hashing, issue and report logic fill a 42 um band at the north, next to the
record pins. The banks of a stack are spread over the remaining 162 um, about
16.7 um apart, which gives their lane logic room beside and between them.

Copy engine arrangement
-----------------------

The 8 buffer macros stand in one row across the middle of the partition, in
four pairs that face each other over their logic. Stripe k sits under its 64
bits of the read return pins and over its 64 bits of the near write pins, so
each 64-bit slice of a line runs straight from the north edge to the south
edge. Each register file is moved by whole sites until its pin column lies
between two M5 tracks, because a pin centred on a track drew router
violations from the vias on it. Pairs stand 0.54 um apart back to back.

Center column
-------------

The heap SRAM stands on the west edge of the column and the free-frame SRAM on
the east edge, 10.8 um above the copy engine, with their pins facing the
column's middle. All four SRAM types have their pins on the left edge on M4,
so each macro is placed in R0 or MY. The report intake, launcher and
register block fill the column between and above them. The 512-bit read
return comes straight down from the north pins above the column to the copy
engine, and the near write leaves from its south edge. Neither 512-bit bus
crosses a slice.

North strip and buses
---------------------

.. list-table:: Wires crossing the north strip east of slice 1
   :header-rows: 1

   * - bus
     - wires
   * - reports of slices 0 and 1 (valid, ready, 56 data)
     - 116
   * - write records of links 0 and 1 (4 lanes of valid, page, line)
     - 188
   * - register port from the west edge (request and response)
     - 83
   * - configuration bus to slices 0 and 1 (strobe, enable, write, number,
       data, read select)
     - 51
   * - read data of slices 0 and 1
     - 80
   * - total
     - 518

The 8.1 um strip has 168 M4 tracks and 126 M6 tracks, and about 220 of them
are usable after power and via blockage. The horizontal buses therefore run on
M6 over a 44 um band at the north edge of each slice, which the slices leave
free because they stop at M5. The top's M6 power straps are left out over that
band. The band has 687 M6 tracks, and with the 168 M4 tracks of the strip the
518 wires use about 61% of them. The strip keeps the repeaters and pipeline
flops. The side of links 2 and 3 is the mirror image.

Reports from slices 0 and 3 travel about 250 um to the center column in
pipeline stages and have no latency target. A write record reaches the copy
engine through the two top register stages counted in its 5-stage budget,
which leaves at most about 200 um of repeated wire per stage.

Pins
----

.. list-table:: Top pins
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
   * - north
     - records over their slices, far read request and return and credit
       over the center column
     - 967
     - M5, M7
   * - south
     - near write and commit under the copy engine's own pins, scan chains
       under each partition's scan pins, the clock under the middle of the
       copy engine, reset and the top's scan ports in the channel west of it
     - 747
     - M3, M5, M7
   * - west
     - register port, in the 40 um below the north-west corner
     - 83
     - M4, M6

The north pins follow the link layers' order, from link 0 at the west end to
link 3 at the east. Each link's record bits stand in ascending order over its
slice, and the far read request and return stand between links 1 and 2. The
south pins of the near write and commit follow the controllers' order. The
integration notes, section Pins, give the order for the chip team.

Power
=====

Each partition has its own grid up to its top layer, with its power pins
there: M5 in a slice and M6 in the copy engine. The top straps M5 to M9 and
connects to the slices from M6 and to the copy engine from M7. M8 and M9 carry
power only.

.. list-table:: Top grid straps (um)
   :header-rows: 1

   * - layer
     - width
     - pitch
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

The M6 straps leave out a band 12 um deep over the slices' north edge, where
the top's buses run. Each slice draws about 390 mA over its M5 pins, which
are 0.12 um wide and have about 3.9 ohm/um, so the M6 straps cross them every
5.4 um. The top metals are thin in the kit's extraction (0.4 ohm a square),
so M8 and M9 carry a third of their area for each rail. The grid first had
straps of 0.288 um on M6 and M7 at 10.8 um and of 1.6 um on M8 and M9 at
20 um; with it the top's own analysis with the partitions drawing over their
pins read 18.5% at the slices' pins (run record "ir-grid").

The top is fed at bumps on its M9 straps, 40 um apart in both directions for
each rail, with the ground bumps offset by half a pitch from the supply
bumps. A bump's pad, 16 um square, meets every M9 strap of its rail under it,
at a point every 2 um along the pad. On the 648 x 220 um die this gives 96
supply and 75 ground bumps.

The static IR drop limit of 3% is shared between the levels, since their drops
add. A partition may drop 0.75% and the top 2.25%, which at the typical 0.7 V
supply are 5.25 mV and 15.75 mV. The split follows from the power density.
The SRAMs alone give about 1.2 W/mm2 over the die and 1.6 W/mm2 inside a
slice, and the drop of the top grid dominates. The sign-off command's own
analysis feeds each hardened partition's current into the top's grid along one
line, so the top's drop at the partitions' pins and the flat drop come from
the project's own analysis (``make ir-grid``).

.. list-table:: SRAM power (estimates on abstract models)
   :header-rows: 1

   * - level
     - macros
     - each (mW)
     - total (mW)
   * - slice
     - 32 x 64x64
     - 1.2
     - 38.4
   * - copy engine
     - 8 x 128x64
     - 1.8
     - 14.4
   * - top
     - 256x128, 256x64
     - 3.5, 2.5
     - 6.0
   * - engine
     - 138
     -
     - 174.0

These figures are the specification's estimates and rest on abstract SRAM
models. Logic power is taken from the activity of the workload run (run record
"Release 1.0").

Spare cells
===========

From release 1.2 every level holds groups of spare cells in its base layers,
so that a later fix can be made in the metal layers alone. The groups are
added to the routed layouts that release 1.1 signed off (the slice and the
top after ECO 1, and the copy engine of release 1.0) without moving or
changing any cell, clock tree or signal wire of those layouts. The plan is
``eco/spare/plan.toml``.

A group holds the functions that the level's netlist uses most, at drive
strengths that can take a few loads across the group's reach. Registers are a
third of a partition's cell area, so a partition's group has two scan flops.
The kit has no multiplexer cell, so an AO22 with one of the group's inverters
serves as one. Every spare is RVT, the flavour of about 70% of the cells and
of every register. The top's logic is mostly registers, buffers and AND-OR
terms, and its groups must also reach the long strips and channels around the
partitions, so its group is about half a partition's.

.. list-table:: Spare group contents
   :header-rows: 1

   * - cell
     - partition group
     - top group
   * - SDFHx1 (scan flop)
     - 2
     - 1
   * - NAND2x1, NOR2x1
     - 2 each
     - 1 each
   * - AOI22x1
     - 1
     - 1
   * - OAI22x1
     - 2
     - 1
   * - AOI21x1, OAI21x1
     - 1 each
     - none
   * - AOI221xp5, OAI221xp5
     - 1 each
     - none
   * - XNOR2x1
     - 1
     - none
   * - AO22x1
     - 1
     - 1
   * - INVx2
     - 2
     - 1
   * - INVx4
     - 1
     - none
   * - BUFx4
     - 2
     - 2
   * - TIELOx1 (tie)
     - 3
     - 1
   * - area (um2)
     - 2.80
     - 1.27

The aim is 1 to 2% of each level's standard-cell area in spares, with a
complete group within 25 um of every point of the level's placeable area.
The placeable area is the level's rows, so the top's own area excludes the
partitions and its SRAMs. Groups are placed on a square grid, which leaves no
point farther than the pitch divided by the square root of 2 from a grid
point. A grid point is dropped where its square of the grid holds no row, and
moved to the nearest placeable point otherwise. Further groups are added at
the farthest point of the placeable area until every point lies within 24 um
of a group's centre (``scripts/spare_plan.py``).

.. list-table:: Spare plan per level (plan runs on release 1.1's layouts)
   :header-rows: 1

   * - level
     - pitch (um)
     - groups
     - spare and tie cells
     - share of cell area
     - farthest point (um)
   * - slice
     - 24
     - 45
     - 900 and 135
     - 1.23%
     - 19.7
   * - copy engine
     - 20
     - 20
     - 400 and 60
     - 1.02%
     - 23.0
   * - top
     - 40
     - 85
     - 765 and 85
     - 1.94%
     - 23.9

The slice's master counts once for all four slices. In the copy engine a
pitch of 24 um gave 18 groups and 0.92%, under the aim, so its pitch is
20 um. The top's rows are mostly strips of 5 to 10 um above and below the
partitions and 7.5 um channels between them, so the reach sets its count. At
a 30 um pitch the top needed 91 groups, and at 40 um 84 groups of a
ten-cell group gave 2.16%, so the top's group has no AOI21.

Every input of a spare, the flops' clock, data, scan enable and scan input
included, is tied low through a TIELOx1 of its own group, which drives at
most 24 inputs. Outputs are left open. The spares and their tie cells and
nets are dont_touch, and their names give the group (``spare_g012_nand2x1_0``,
``spare_g012_tielo_0``, net ``spare_g012_tie_0``). The spare flops' clock pins
are tied, not joined to the nearest leaf of the released clock tree, because
a joined pin adds load to a frozen leaf and moves the arrivals of its
registers. An ECO that uses a spare flop therefore connects its clock pin to
a leaf in metal and must be timed with that load. The spare flops stay out of
the scan chains, so the released chains and their order hold. An ECO that
uses one can stitch it into a chain in metal, because its scan input and
enable are already there.

The spare stage (``flow/spare.tcl``) removes the fill from the start
database, locks every start cell, places the groups in free sites from the
plan's list, ties their inputs, routes only the tie nets with every other wire
kept, and then writes fill, GDS and views as a release does.

Timing
======

Setup is checked at SS, 0.63 V, 100 C with 25 ps uncertainty, and hold at SS
and at FF with 10 ps, all with 5% on-chip variation and extracted parasitics.
The period is 833 ps in mode ``func`` and 10 ns in mode ``shift``.

Memory derates
--------------

The register files and RAMs have a typical timing view only (0.7 V, 25 C),
with a clock-to-output of 218 ps and 50 ps of setup and hold at every input.
Their delays at SS and FF are taken to scale as the clock-to-output arcs of the
kit's own flops do, because a memory's read is launched by its clock through
the same kind of periphery. Over the 6,762 table points of the SEQ libraries in
RVT, LVT and SLVT, SS/TT lies between 1.204 and 1.602 and FF/TT between 0.667
and 0.842. The bounds, with the 5% on-chip variation on top, give the derates.

.. list-table:: Memory derates
   :header-rows: 1

   * - quantity
     - derate
     - from
   * - clock-to-output, late
     - 1.69
     - 1.602 x 1.05
   * - clock-to-output, early
     - 0.63
     - 0.667 x 0.95
   * - setup check
     - 1.69
     - 1.602 x 1.05
   * - hold check at FF
     - 1.00
     - 0.842 x 1.05 = 0.89, raised to 1.00
   * - hold check at SS
     - 1.69
     - 1.602 x 1.05

The read therefore takes 368 ps at SS and 137 ps at FF. One constraint file
serves both corners, and a
derate cannot be given per corner. A derate may not shorten a check, so the
levels' constraints keep the view's 50 ps of hold, which covers the FF bound
(44.5 ps) where hold binds. Flat timing applies the SS bound (84.5 ps) to the
hold checks of every memory at SS. ``scripts/memory_derate.py`` derives the
figures from the kit's libraries and fails when a constraint file or the flat
timing script is less pessimistic (``make memory-derate``). Every figure that
passes through a memory rests on this scaling and is an estimate.

Port budgets
------------

The port budgets are external delays counted from the mean clock arrival at
the port registers.

.. list-table:: Top port budgets
   :header-rows: 1

   * - edge
     - external delay (ps)
     - left inside, less uncertainty (ps)
   * - north
     - 375
     - 433
   * - south
     - 335
     - 473
   * - west
     - 450
     - 358
   * - scan, mode ``func``
     - 450
     - 358

Every top input and output is registered next to its pin, except the ports
wired straight to a partition and the reset gating of the outputs. In mode
``shift`` the scan ports have 4.0 ns.

Partition budgets
-----------------

Each partition's inputs and outputs are registered inside the partition next
to their pins, except the ports wired straight to top pins (the far read, the
near write and commit, and scan). The first budgets gave each side 40% of the
period, 333 ps. They were then rebudgeted from flat timing of the routed
levels with extracted parasitics (``make flat-timing``). Each budget covers
the top's side of its boundary in flat timing with some margin, and where the
partition's side is the tighter one it gets part of the flat slack.

The top's side starts at the partition's pin, so it includes the wire that the
partition's output cell drives, and that cell follows the partition's own
budget and load. It moved by 20 to 50 ps from one layout to the next while the
budgets were set. The far read request and credit outputs are therefore
constrained with a load of 20 fF, the wire up the centre column, in place of
the 5 fF of every other port.

.. list-table:: Partition budgets (external delay, ps)
   :header-rows: 1

   * - partition
     - ports
     - input
     - output
   * - slice
     - records, configuration, reset
     - 485
     - 
   * - slice
     - report port
     - 333
     - 595
   * - slice
     - status read data
     - 
     - 620
   * - copy engine
     - far read request and return
     - 575
     - 635
   * - copy engine
     - near write and commit
     - 410
     - 575
   * - copy engine
     - write records, active pages, aborted frames
     - 505
     - 585
   * - copy engine
     - descriptors, configuration, status, reset
     - 515
     - 425
   * - every partition
     - scan, mode ``func``
     - 470
     - 470

Every register of the engine is clocked at the same mean arrival (section
Clock distribution), so the partitions keep no hold margin at their pins, with
one exception. The copy engine's near write and commit ports keep a minimum
input delay of -30 ps and a minimum output delay of -40 ps: without them flat
timing missed hold on those paths by 5 ps at the fast corner, where the top's
own timing with the engine's model met it. The budgets against the top's side
in flat timing are in the integration notes, section Partition budgets.

The top's flow holds its side of every partition port to these budgets, as
flat timing counts it, in each stage from placement to the final report
(``flow/budgets.tcl``, with the budgets written from the partitions' sign-off
configurations by ``scripts/partition_budgets.py``). A partition's output
starts at the partition's mean register clock arrival plus the period, less
the uncertainty and the output budget, and a partition's input must arrive by
that mean plus the input budget. The mean is the arrival at the partition's
clock pin plus the mean of the partition's own clock report; before the clock
tree it is 0. These bounds are setup checks only and come on top of the
partitions' timing models. Sign-off times the top with the models alone, and
flat timing judges the budgets. An output's bound counts from a launch with no
common clock path, so it is about 10 ps tighter than flat timing's, and at the
fast corner it starts at the partition's clock pin at that corner plus the
slow corner's inner mean.

Ready paths
-----------

``s_wr_ready``, ``n_rd_req_ready`` and the descriptor ready drive the
two-entry skid buffer at their output without a register. Inside the copy
engine, ``wr_ready`` has 833 - 410 - 25 = 398 ps and ``rd_req_ready`` has
833 - 575 - 25 = 233 ps for the buffer's select logic and setup. The
descriptor ready comes from a register in the copy engine and has the 40%
budget at the launcher. Placed timing measures these paths.

Register-file clock advance
---------------------------

The register files need 50 ps of hold at each input by their typical view,
which the constraints keep at FF. Delay cells would cost about 5 cells
on each of 4,544 inputs per slice, about 22,700 cells. Instead, the clock tree
feeds the register-file clock pins about 50 ps ahead of the lane registers.
The read path gains the same 50 ps. The S5 loop of 368 ps clock-to-output at
SS with derate, forward, halving, select and saturating add needs about 760 ps
of the 770 ps available before the advance, by estimate, so the advance is
what leaves it room. In the slice's layout
the register files are clocked ahead by buffers of their own, which cut the
hold buffers of the clock tree step from 5,849 to 2,572.

Verification
============

Reference model
---------------

A Python reference model of the whole engine comes before the RTL. The
slices are modelled cycle by cycle and bit for bit: hash, issue, conflict
queue, counters, halving, sweep and blocking, report rule and report times.
The top is modelled at the level of transactions: the intake checks in their
order, the Bloom filter, the recently-committed list, the heap with its tie
groups, the launcher's checks and the free-frame queue. The copy engine is
modelled cycle by cycle at its pins with an ideal link and controller, and far
and near memory follow the ordering contract. Where the hardware leaves an
order free, the model lists the alternatives that a check must accept.

The model leaves out the following, and the testbench checks these cases by
their own rules:

- the timing of the intake and the heap (one decision every two cycles, the
  insert and pop costs, a full intake queue), so report discards that depend
  on the cycle of a launch or commit are not predicted, although the order of
  the checks is,
- a reset in mid-traffic, which the model treats as a fresh start from the
  new cycle 0, and the slices' clearing sweep after a reset,
- link and controller ready held low, the skid buffers, returns in the drain
  window or with an unknown tag, and the copy engine taking one descriptor
  every second cycle when a single slot is idle.

Testbench
---------

The self-checking SystemVerilog testbench of ``hpm_top`` is written from this
specification and the interface specification, not from the RTL. It drives the records and the register port, and holds far
memory behind a credited link with random ready, random and out-of-order
return latency, poison, late returns across a reset and returns with unknown
tags. It holds near memory with random ready and the controller's side of the
commit, with the redirect of write records. Expected values come from the
reference model. In every cycle of every run it checks that the valid,
request, acknowledge and credit outputs are low in reset and in cycle 0, that
requests hold until accepted, that no tag is reused while outstanding, that
the link never holds more than 8 credits, the four-phase order of the commit
port, and that no near write carries stale, foreign or aborted data.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 16 84

   * - run
     - content
   * - ``workload``
     - 12,000 cycles of 8 valid records in every cycle, hot pages on several
       links and migrations running meanwhile. Records counted, drops, reports,
       launches, commits and the copy rate of one line per cycle each way.
   * - ``conflicts``
     - disjoint pairs, same-page merges, bursts that fill the conflict queue,
       exact estimates by probes, and 200 cycles of sustained conflicts with
       counted and dropped records adding up to those offered
   * - ``epochs``
     - exact estimates of words and counters updated around a strobe, one
       page in both lanes of every cycle past epoch count 512, and the
       clearing of heap and filters at the strobe
   * - ``registers``
     - reset values, widths, the epoch length clamp, seeds, free-frame pushes,
       back-to-back requests, the drain bit and writes under full traffic
   * - ``dirty``
     - write records at every offset around the last near write of a pass and
       around the acceptance of a read, a late first return, and races of two
       slots for the commit port
   * - ``aborts``
     - pass limits 2, 0 and 7, poison with late and out-of-order returns and a
       relaunch of the frame, and 8 aborts with the free-frame queue full
   * - ``resets``
     - a mid-traffic reset with reads outstanding and a commit waiting, an
       access in cycle 0, credits, late returns, the drain window and exact
       copies after the reset
   * - ``credits``
     - the initial pulses, one line per cycle each way, 20 migrations with
       random ready and out-of-order returns, and returns with unknown tags
   * - ``reports``
     - once-per-epoch reporting, a page on all four links, Bloom collisions,
       the launch order of pages with known rates, and an epoch that starts
       with 160 pages above the threshold

The nine runs take about 101,000 cycles and about 15 s of simulation at each
level in the sign-off testbench check of the release.

The testbench of release 1.1 is the same with a patch that follows the
outcome table of release 1.1. Its run ``epochs`` drives a crossing record at
s-16, s-15, s-12, s-6, s-5, s-4, s-3, s-2 and s-1 against a strobe in s, and
checks the reports taken, the changes of ``RPT_EPOCH``, ``SLICE_CNT(0,4)``
and ``RPT_BLOOM``, the heap entries and the launch order, in which the page's
next crossing ranks between two pages crossing one cycle before and after
it. It reads both counters in the cycles around their events, lets four
slices report in one cycle with reports waiting in the intake and an
overfull report queue at the strobe, and writes ``EPOCH_LEN`` against a
strobe due in R+5 and in R+6. The run ``resets`` adds resets 1 cycle before
and 1, 3 and 7 cycles after a strobe with reports in the slices and the
intake, and ``registers`` treats 0x048 as a read-only counter. The nine runs
take about 20 s of simulation in the sign-off testbench check of release
1.1's slice.
The workload run presents 8 valid records in every cycle of a window of N
cycles, lets the pipelines drain, reads back the counters and prints
``FIGURE records_per_cycle X``, with X the records counted into the sketches
divided by N. The target is X at least 8.0, and the run also fails if any
drop counter is not zero. The run also gives the activity for power.

Protocol models
---------------

The migration protocol and the record-to-dirty pipeline of the copy engine
are checked by two Murphi models, which ``make model`` runs outside CI. The
models are translated to C, compiled with optimization and run on two
threads. Each model is also run with one rule of the design removed at a
time, and each such variant must fail with the expected error, which shows
that the checks can fail.

The message model has two slots, two far pages of two lines, two near frames,
three read tags and two return credits, with a pass limit of 2. Each
transition is one message or one engine step: descriptor, read request
presented and accepted, read return in any order with or without poison, near
write accepted, pass end, commit grant, the four-phase request and
acknowledge, a write record, a credit pulse, the end of the drain window, and
an engine reset at any point, at most two per run, with the link's returns
from before it still outstanding. A message that the receiving state does not
expect is an error.

.. list-table:: Properties of the message model
   :header-rows: 1

   * - property
     - check
   * - data
     - at the first cycle of a commit request the near frame holds the latest
       far data of every line, and a committed page keeps reading its latest
       data near
   * - order
     - a write that follows a read of its line leaves the line dirty until
       the line is copied again
   * - ownership
     - one migration per page and one owner per frame. A frame is free only
       when no tag, return or near write of its migration is left.
   * - credits
     - the link's credits plus the pulses due equal the credit count, across
       resets
   * - deadlock
     - from every reachable state the engine can drain to idle

The pipeline model advances one clock edge per transition. It holds the top's
ingress and north-strip registers, the copy engine's input, slot match and
dirty stages, the read request output register, the pass end test, the commit
grant with its re-check and the commit request register, for two slots of two
lines and two record lanes, with at most two write records per run. Far memory
follows the ordering contract. The model checks that the dirty bit is set at
the end of t+4 whenever a read of the line was accepted up to t+4, that a
stale copy stays dirty until it is copied again, that the near copy is current
at every commit, and that both migrations can always end.

.. list-table:: Rules removed one at a time
   :header-rows: 1

   * - removed rule
     - model
     - failure found
   * - re-check at the commit grant, with two slots and with one
     - messages
     - commit with a stale near copy
   * - re-check at the commit grant
     - pipeline
     - commit with a stale near copy
   * - drain window until no old read can return
     - messages
     - return for a tag that is not outstanding
   * - the same, with unknown tags dropped as in the RTL
     - messages
     - a return carries the data of another read
   * - frame freed only after the last return and near write
     - messages
     - a free frame with a line still in flight
   * - a pass issues only the lines latched at its start
     - messages
     - a stale copy neither dirty nor about to be copied again
   * - link credits cleared by the engine reset
     - messages
     - credits not conserved
   * - every dropped return credited
     - messages
     - the engine can no longer drain to idle
   * - requested mark read in the dirty stage
     - pipeline
     - dirty bit clear at the end of t+4 after a read accepted in t+4
   * - clear at presentation, not after acceptance
     - pipeline
     - a stale copy neither dirty nor about to be copied again
   * - exactly 5 registers from the pins to the dirty bit (6 instead)
     - pipeline
     - dirty bit clear at the end of t+4 after a read accepted in t+4

Each failure is kept as a scenario for the testbench.

.. list-table:: Model runs, two threads
   :header-rows: 1

   * - model
     - states
     - run time
     - result
   * - messages
     - 541,976
     - 54 to 60 s
     - no error, the engine can always drain
   * - pipeline
     - 61,250
     - 48 to 69 s, most of it the liveness check
     - no error, both migrations can always end

The models found two cases that the design review had not expected. Both
models reach the race at the commit port with a single slot, once through the
registered pass end test and once through a previous commit whose
acknowledge is still high. The re-check at the grant is needed whatever the
slot count. Ending the drain window early while a read from before the
reset is still at the link lets the old return land on a reused tag, so
software may shorten the drain time only when no such read can return.

The models decide what the specification left open. A re-check that finds dirty lines
starts the next pass and counts toward the pass limit. An aborting slot still
writes near the lines already in its buffer. The controller applies a remap
from the first cycle of its request and redirects writes of the page to the
near frame from then on. A near frame holds no valid copy when a migration
starts.

The models leave out the full sizes (8 slots, 64 lines, 128 tags, 8 credits,
pass limit 4), which only add copies of the same interactions. They also
leave out the data bits, since a copy is tracked as current or stale, the
launcher's filters, the order of the free-frame queue, the order of near
writes (any order is allowed), the skid buffer's second entry and the
counters. The read and commit arbiters are replaced by a free choice among the
eligible slots. The pipeline model starts both migrations at reset and has no
poison, reset, drain or credits, which the message model covers. In it a read
return and its near write are one event, and it stops at two write records
per run, because three gave more than 740,000 states and did not finish
within five minutes.

Sign-off
--------

Each hardened partition and the top have a sign-off configuration with the
specification's limits. Sign-off covers the testbench on RTL and netlists,
coverage and mutants, equivalence, clock-domain crossings, setup and hold in
both modes at the slow and fast corners, port budgets and skew, slew,
capacitance and fanout, placement, routing, antennas, the power grid, static
IR drop, DRC and LVS. The project's own scripts add a scan shift simulation
through every chain, a short four-state simulation in which no control output
is unknown after reset, flat timing across the hierarchy, the flat IR sum and
a check of the placed design against this floorplan.
