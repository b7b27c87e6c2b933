==================================
Cleat-HPM interface specification
==================================

This document specifies what is seen at the ports and registers of
``hpm_top``, and the ports of its partitions. The function behind them is
described in the Cleat-HPM specification. The document describes release 1.1.
Release 1.0 differs only in the reports of crossings late in an epoch and in
the counters that they feed, and the text gives its behaviour wherever it
differs.

Every port is synchronous to the rising edge of ``clk``. A value in cycle t is
the value between the edge that starts t and the edge that ends t, and a
register loaded at the end of t shows its new value in t+1. Cycle 0 is the
first cycle in which ``rst_n`` is high after a reset, and the pin is first
sampled high by the edge that ends cycle 0. On a valid and ready port, a
transfer takes place in every cycle in which both are high.

Ports
=====

.. list-table:: Top ports
   :header-rows: 1
   :widths: 28 8 8 8 48

   * - port
     - width
     - dir
     - edge
     - function
   * - ``clk``
     - 1
     - in
     - south
     - clock, 1.2 GHz in mode ``func`` and 100 MHz in mode ``shift``
   * - ``rst_n``
     - 1
     - in
     - south
     - reset, active low, asynchronous at the pin
   * - ``scan_en``
     - 1
     - in
     - south
     - scan shift enable, 0 in mode ``func``
   * - ``scan_in``
     - 48
     - in
     - south
     - scan chain inputs
   * - ``scan_out``
     - 48
     - out
     - south
     - scan chain outputs
   * - ``n_rec0_data`` to ``n_rec3_data``
     - 96 each
     - in
     - north
     - two access records of link 0 to 3 in every cycle
   * - ``n_rd_req_valid``
     - 1
     - out
     - north
     - far read request valid
   * - ``n_rd_req_ready``
     - 1
     - in
     - north
     - far read request ready
   * - ``n_rd_req_addr``
     - 52
     - out
     - north
     - far byte address ``{page, line, 6'b0}``
   * - ``n_rd_req_tag``
     - 7
     - out
     - north
     - read tag
   * - ``n_rd_ret_valid``
     - 1
     - in
     - north
     - far read return valid
   * - ``n_rd_ret_tag``
     - 7
     - in
     - north
     - tag of the returned read
   * - ``n_rd_ret_poison``
     - 1
     - in
     - north
     - the returned line is poisoned
   * - ``n_rd_ret_data``
     - 512
     - in
     - north
     - returned line
   * - ``n_rd_ret_credit``
     - 1
     - out
     - north
     - each high cycle returns one credit to the link
   * - ``s_wr_valid``
     - 1
     - out
     - south
     - near write valid
   * - ``s_wr_ready``
     - 1
     - in
     - south
     - near write ready
   * - ``s_wr_addr``
     - 52
     - out
     - south
     - near byte address ``{frame, line, 6'b0}``
   * - ``s_wr_data``
     - 512
     - out
     - south
     - line to write
   * - ``s_cmt_req``
     - 1
     - out
     - south
     - remap commit request
   * - ``s_cmt_ack``
     - 1
     - in
     - south
     - remap commit acknowledge
   * - ``s_cmt_far_page``
     - 40
     - out
     - south
     - far page of the remap
   * - ``s_cmt_near_frame``
     - 40
     - out
     - south
     - near frame of the remap
   * - ``w_reg_req``
     - 1
     - in
     - west
     - register request, held until acknowledged
   * - ``w_reg_write``
     - 1
     - in
     - west
     - 1 for a write, 0 for a read
   * - ``w_reg_addr``
     - 16
     - in
     - west
     - register number
   * - ``w_reg_wdata``
     - 32
     - in
     - west
     - write data
   * - ``w_reg_ack``
     - 1
     - out
     - west
     - acknowledge, high for one cycle
   * - ``w_reg_rdata``
     - 32
     - out
     - west
     - read data, valid while ``w_reg_ack`` is high

Records
=======

Each link drives one 96-bit record port. Bits [47:0] carry lane a and bits
[95:48] carry lane b.

.. list-table:: Record format
   :header-rows: 1

   * - bits
     - field
   * - 47
     - valid
   * - 46
     - write
   * - 45:40
     - line within the page
   * - 39:0
     - far page

The engine samples the record ports in every cycle from cycle 3 after a reset
and does not hold a record back. A record with its valid bit low is ignored. A
record at the pins in cycle t is at its slice's input in cycle t+1, and a
valid write record is at the copy engine's input in cycle t+2. While
``CTRL.track_en`` is 0, the slices ignore the records, but valid write records
still reach the dirty tracking of the copy engine. The engine accepts 8 valid
records in every cycle. A slice drops and counts a record only when its
conflict queue is full, which a simulation of uniform random pages at full
load saw 1 to 2 times per million cycles.

A stream that brings a new page to one bank in every cycle from a strobe or a
reset keeps that bank's sweep waiting until epoch count 512. The bank is then
blocked in odd cycles until its sweep ends, and the records that the stream
loses meanwhile are bounded by 64 per bank per epoch. Every lost record is
counted in ``SLICE_CNT(s,1)`` or ``SLICE_CNT(s,2)``.

Far read request
================

Once ``n_rd_req_valid`` is high it stays high, and ``n_rd_req_addr`` and
``n_rd_req_tag`` hold their values, until the link accepts the request. The
link may drive ``n_rd_req_ready`` high or low in any cycle, and the engine
moves one request per cycle while it is high. The address is
``{page[39:0], line[5:0], 6'b0}``.

The tag is the lowest free line of the engine's 128-line buffer at the time
of issue. A tag stays busy until the near write of its line is accepted or its
return is dropped. A line freed by a near write accepted in w, or by a return
dropped in r, can be taken by a read issued from w+2 or r+2. A read is issued
at least one cycle before it is presented. An outstanding tag is not reused.
The migrations that have lines left in their pass are served round robin, and
a migration issues the lines of a pass in ascending order, lines 0 to 63 in
the first pass.

No far read is issued in the drain window, which starts when the engine's
reset ends and lasts ``DRAIN_CYCLES`` cycles. After a reset the first far read
is presented in cycle 6 + ``DRAIN_CYCLES`` at the earliest.

Far read return
===============

The link returns a read in one cycle with ``n_rd_ret_valid``,
``n_rd_ret_tag``, ``n_rd_ret_poison`` and ``n_rd_ret_data``. Returns may come
in any order. The link may send a return only while it holds a credit, and
each return uses one credit.

The link's credit counter is 0 while the engine is in reset and must be
cleared by the engine's reset. The engine grants 8 credits as single-cycle
pulses on ``n_rd_ret_credit``, one per cycle, in cycles 5 to 12 after a reset.
After that it sends one pulse for every return, two cycles after the return,
so a return in cycle r is credited in r+2. Pulses go out one per cycle while
any are owed, so each return whose pulse falls in the run of initial pulses
lengthens the run by one cycle. Every return from cycle 4 on gets exactly one
pulse.

A return is handled as follows:

- a return whose tag is outstanding for a migration in progress is written
  into the buffer and leaves as a near write,
- a return with its poison bit set aborts the migration that owns its tag. Its
  line is not written near,
- a return for a migration that is aborting is dropped,
- a return whose tag is not outstanding, which covers every return in the
  drain window, is dropped and counted in ``COPY_CNT(3)``.

Near write
==========

Near writes follow the same valid and ready rules as the far read request.
The address is ``{frame[39:0], line[5:0], 6'b0}``. Near writes leave in the
order in which the kept returns arrived, one per cycle while ``s_wr_ready`` is
high. A return in cycle r is presented as a near write in r+4 at the
earliest. After a reset a near write carries only data of a read issued after
the reset.

Remap commit
============

The commit port is a four-phase handshake. The engine raises ``s_cmt_req``
with ``s_cmt_far_page`` and ``s_cmt_near_frame`` and holds all three until it
has seen ``s_cmt_ack`` high. The controller raises ``s_cmt_ack`` when the
remap is applied and holds it until ``s_cmt_req`` falls. With ``s_cmt_ack``
high in cycle k, ``s_cmt_req`` is low from k+2. With ``s_cmt_ack`` low again in
cycle m, the next request can rise in m+2 at the earliest. ``s_cmt_far_page``
and ``s_cmt_near_frame`` change only in the cycle in which ``s_cmt_req``
rises, and keep the values of the last request while it is low. Before the
first request after a reset their value is undefined.

A commit request is raised only after every near write of its migration has
been accepted. With the last near write of a clean pass accepted in cycle w,
``s_cmt_req`` rises in w+4. The controller orders a commit after every near
write that it accepted before the request, and takes the remap as applied from
the first cycle of the request.

Migration timing
================

.. list-table:: Migration latencies without contention, ready high and the
   drain window over
   :header-rows: 1
   :widths: 55 45

   * - from
     - to
   * - launcher pop in cycle p
     - descriptor offered to the copy engine from p+3
   * - descriptor accepted in x
     - page shown as active in x+2, first far read presented in x+3
   * - far reads of one migration alone
     - one per cycle, lines 0 to 63 in 64 consecutive cycles
   * - return in r
     - credit pulse in r+2, near write presented in r+4
   * - last near write of a clean pass accepted in w
     - ``s_cmt_req`` rises in w+4
   * - ``s_cmt_ack`` high in k
     - ``s_cmt_req`` low, slot free and page no longer shown as active in
       k+2
   * - descriptor accepted
     - commit request after 74 + L cycles for 64 lines and a return latency
       of L cycles
   * - last near write of an aborted migration accepted in w, or its last
       return dropped in r
     - frame handed to the free-frame queue in w+4 or r+4

The copy engine accepts a descriptor only into an idle slot, the lowest one. A
freed slot is offered from the cycle after it frees. While two or more slots
are idle its descriptor ready is high in every cycle. With exactly one idle
slot the ready is high only in every second cycle, and the engine takes at
most one descriptor every second cycle.

The launcher pops only after a cycle with the descriptor ready high, and the
next pop comes 4 cycles after the descriptor is accepted at the earliest, so
launches are at least 7 cycles apart. With pages in the heap, a frame queued,
the drain window over and two or more idle slots, a write of
``CTRL.launch_en`` acknowledged in cycle A starts a migration whose first far
read is presented in A-1. With exactly one idle slot the first far read comes
in A-1 or A, as the phase of the ready falls.

Register port
=============

The master raises ``w_reg_req`` with ``w_reg_write``, ``w_reg_addr`` and, for
a write, ``w_reg_wdata``, and holds them until ``w_reg_ack`` is high. The
address is a register number, not a byte address. ``w_reg_ack`` is high for
one cycle, and ``w_reg_rdata`` is valid in that cycle. A write is
acknowledged the same way, with read data 0. ``w_reg_rdata`` holds its last
value between acknowledges and is 0 after a reset.

.. list-table:: Register access, request first at the pins in cycle R
   :header-rows: 1

   * - cycle
     - step
   * - R+2
     - the request is taken at the west edge, unless one is in progress
   * - R+4
     - decoded. A write to a top register takes effect at the end of R+4.
   * - R+5
     - new values at their users in the top and at the copy engine's pins.
       The epoch restart and ``FREE_PUSH`` act. A read samples top registers
       at the end of R+5, and a copy engine read select reaches its pins.
   * - R+6
     - slice writes and a slice read select reach the slices' pins
   * - R+8
     - a read of a slice or copy engine register samples its data at the end
       of R+8
   * - R+12
     - ``w_reg_ack`` high, ``w_reg_rdata`` valid

The master may present its next request in the cycle after the acknowledge.
``w_reg_req`` high in the acknowledge cycle belongs to the finished access and
is ignored. Back-to-back accesses are therefore 13 cycles apart. A read of a
number that is not in the map returns 0 and is acknowledged. A write to a
read-only or unmapped number is acknowledged and ignored. The full 16 bits of
the number are decoded.

Registers
=========

Counters are 32 bits wide and wrap. Bits not listed read 0 and are ignored on
a write.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 18 7 9 54

   * - number
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``CTRL``
     - rw
     - 0x3
     - [0] ``track_en``, the slices count records. [1] ``launch_en``, the
       launcher may start migrations.
   * - 0x001
     - ``STATUS``
     - ro
     - 0x08000000
     - [9:0] heap entries, [18:10] free-frame entries, [26:19] busy slots,
       one bit per slot, [27] drain window open
   * - 0x002
     - ``EPOCH_LEN``
     - rw
     - 65536
     - [31:0] cycles per epoch. A write below 1024 stores 1024. A write
       restarts the epoch counter.
   * - 0x003
     - ``THRESHOLD``
     - rw
     - 256
     - [15:0] report threshold
   * - 0x004
     - ``TIME_SHIFT``
     - rw
     - 0
     - [3:0] right shift of the report time
   * - 0x005
     - ``PASS_LIMIT``
     - rw
     - 4
     - [2:0] copy passes allowed, 1 to 7. The value 0 acts as 1.
   * - 0x006
     - ``DRAIN_CYCLES``
     - rw
     - 4096
     - [15:0] length of the drain window after a reset
   * - 0x008 + 2r
     - ``SEED_LO(r)``
     - rw
     - 0
     - seed of row r, bits [31:0], r = 0 to 4
   * - 0x009 + 2r
     - ``SEED_HI(r)``
     - rw
     - 0
     - seed of row r, bits [39:32] in [7:0]
   * - 0x012
     - ``FREE_LO``
     - rw
     - 0
     - frame bits [31:0] for the next push
   * - 0x013
     - ``FREE_PUSH``
     - wo
     -
     - a write pushes ``{wdata[7:0], FREE_LO}`` into the free-frame queue.
       Reads return 0.
   * - 0x014
     - ``FREE_COUNT``
     - ro
     - 0
     - [8:0] free-frame entries
   * - 0x020 + 8s + k
     - ``SLICE_CNT(s,k)``
     - ro
     - 0
     - slice s (0 to 3), counter k: 0 records counted, 1 records dropped on
       a full conflict queue, 2 records dropped on a blocked bank, 3 reports
       lost to a full filter, 4 report attempts that found the report queue
       full and reports dropped from the report queue at the filter clear of
       each epoch. k = 5 to 7 read 0. Release 1.0 does not drop at the
       clear.
   * - 0x040
     - ``RPT_ACCEPTED``
     - ro
     - 0
     - reports taken from the slices
   * - 0x041
     - ``RPT_ACTIVE``
     - ro
     - 0
     - reports and launches discarded because the page is active or
       launching
   * - 0x042
     - ``RPT_RECENT``
     - ro
     - 0
     - reports and launches discarded because the page is among the 16 most
       recently committed
   * - 0x043
     - ``RPT_BLOOM``
     - ro
     - 0
     - reports discarded on a Bloom filter hit
   * - 0x044
     - ``HEAP_FULL``
     - ro
     - 0
     - reports dropped on a full heap
   * - 0x045
     - ``LAUNCHES``
     - ro
     - 0
     - descriptors sent to the copy engine
   * - 0x046
     - ``FREE_REFUSED``
     - ro
     - 0
     - pushes refused at 248 entries or more
   * - 0x047
     - ``EPOCHS``
     - ro
     - 0
     - epoch strobes
   * - 0x048
     - ``RPT_EPOCH``
     - ro
     - 0
     - reports dropped at the intake because their crossing was in the
       previous epoch. They are also counted in ``RPT_ACCEPTED``. Release
       1.0 has no such register and reads 0 here.
   * - 0x050 + k
     - ``COPY_CNT(k)``
     - ro
     - 0
     - copy engine counter k: 0 commits, 1 pass-limit aborts, 2 poison
       aborts, 3 dropped returns

Register details
----------------

A seed write updates the top's copy of the 40-bit seed and sends all 40 bits to
every slice. Seed reads come from slice 0, and rows beyond the sketch depth
read 0. Seeds should be written while ``CTRL.track_en`` is 0, because a seed
change moves the counters of every page in that row.

``FREE_PUSH`` acts in R+5. It is refused and counted in ``FREE_REFUSED`` when
``FREE_COUNT`` is 248 or more at the start of R+5. Otherwise ``FREE_COUNT``
rises at the end of R+5. ``FREE_COUNT`` counts every frame held by the queue
and falls when the launcher takes a frame. A frame pushed into an empty queue
can be launched from the fourth cycle after it was counted.

``STATUS`` bit 27 is 1 while the top's own count of cycles since cycle 4 is
below ``DRAIN_CYCLES``, both as they are in R+5, and the window is not yet
closed. A closed flag beside the count is set in the cycle after the count
first reaches ``DRAIN_CYCLES`` and is cleared only by reset. The bit therefore
reads 1 from the end of the reset while the window is open, and 0 from the
close of the window until the next reset. A larger ``DRAIN_CYCLES`` written
after the close does not reopen the window, and a write that brings
``DRAIN_CYCLES`` to the count or below closes it.

A counter of the top includes an event of cycle x in a read whose R+5 is x+2
or later. The counter events are the descriptor transfer for ``LAUNCHES``,
the strobe for ``EPOCHS``, the cycle after the slice port transfer for
``RPT_ACCEPTED``, the decision cycle for the discards and ``HEAP_FULL``, the
push cycle for ``FREE_REFUSED``, and for ``RPT_EPOCH`` the strobe for the
reports that the intake holds then and the cycle after the slice port
transfer for the others.

Every report transferred from a slice is counted in ``RPT_ACCEPTED``, and is
then either dropped and counted in ``RPT_EPOCH`` or decided. A decided report
is inserted into the heap or counted in exactly one of ``RPT_ACTIVE``,
``RPT_RECENT``, ``RPT_BLOOM`` and ``HEAP_FULL``. ``RPT_ACTIVE`` and
``RPT_RECENT`` also count the pages dropped at a launch, which are not
decisions.

``DRAIN_CYCLES`` can be written at any time, which lets software end the window
early. It may be shortened only when no far read issued before the reset can
still return.

Epoch
=====

The epoch timer strobes every ``EPOCH_LEN`` cycles. After a reset the first
strobe is in cycle 65,539, which is 3 + 65,536. A write of ``EPOCH_LEN``
first at the pins in cycle R restarts the timer in R+5, and the strobes follow
in R+6+L, R+6+2L and so on, with L the stored value. Writing the same value
again also restarts the timer. If the timer would have strobed in R+6, the
restart wins and that strobe does not happen. A strobe in R+5 still takes
place.

In the strobe cycle s the strobe reaches every slice, the heap is emptied and
the Bloom filter is cleared at the end of s. Each slice halves its counters
and clears its recently-reported filter as the Cleat-HPM specification,
section Sketch slice, states. The filter is cleared at the end of s+6, and
each slice empties its report queue in the same cycle. The intake drops the
reports that it holds at the end of s and those transferred from the slices
in s to s+6. Section Candidates and launches gives the outcome for these
reports. Release 1.0 drops no report at the strobe.

Tracking
========

The counting, issue and report rules of a slice are given in the Cleat-HPM
specification, section Sketch slice. Seen from the top pins, a record in cycle
t is at its slice's pins in cycle t+1, and the slice's strobe cycle is the
top's strobe cycle s. For a record that issues without waiting in the conflict
queue:

- it is counted if ``CTRL.track_en`` was 1 at the slice in cycle t+1,
- it counts after the halving of a strobe in cycle s if t is s-1 or later,
- its report time is min(0xFFFF, (t + 1 - s) >> ``TIME_SHIFT``), with s the
  cycle of the last strobe. After a reset s is taken as cycle 3, because the
  end of a slice's reset acts as a strobe,
- its report can be at the slice's report port in t+9 at the earliest.

A register write first at the pins in cycle R applies to the records at the
top pins as follows: ``CTRL.track_en`` from cycle R+4, ``THRESHOLD`` from
R+1, and the seeds and ``TIME_SHIFT`` from R+6, for records that issue
directly.
Records already waiting in a conflict queue keep the row indexes they were
hashed with.

A read of ``SLICE_CNT(s,k)`` first at the pins in cycle R includes every
change that the slice made at the end of cycle R+6 or earlier. For a record at
the top pins in cycle t that issues directly, the records counted include it
if t is at most R+1, the drop counters if t is at most R+2, and the two report
counters if t is at most R-3. The reports that a slice drops at a filter
clear at the end of cycle X are added to counter 4 at the end of X+1. A read
first at the pins in cycle R therefore includes them if X is at most R+5,
which for the clear after a strobe in cycle s means R at least s+1.

Candidates and launches
=======================

A slice whose report becomes valid in cycle v is given ready in v+2 at the
earliest, and one slice alone can deliver a report in every cycle. A report
transferred in cycle a is decided in a+4 at the earliest, and the intake
decides at most one report every two cycles, in queue order. The checks are
made in this order, each with its own counter:

1. the page is active in the copy engine or launching (``RPT_ACTIVE``),
2. the page is among the 16 most recently committed (``RPT_RECENT``),
3. both Bloom bits of the page are set (``RPT_BLOOM``).

A report that passes is inserted into the heap, or dropped and counted in
``HEAP_FULL`` when the heap holds 512 entries. The Bloom bits are set only on
an insertion.

The launcher pops the heap root in cycle p when launching is enabled, the heap
is ready and not empty, a frame is at the head of the free-frame queue, the
copy engine's descriptor ready was high in p-1, no descriptor is waiting, no
other launch is in progress and p is not a strobe cycle.
In p+2 the page is checked again against the active pages and the recently
committed list. If it passes, the frame leaves the queue and the descriptor
goes to the copy engine from p+3. If it fails, the page is dropped and
counted in ``RPT_ACTIVE`` or ``RPT_RECENT``, and the frame stays in the queue.
Pages with the same time and slice leave the pop order free.

A report belongs to the epoch of its crossing. A slice counts the groups that
it issues up to s+1 before the halving of a strobe in cycle s, and checks
their crossings in S7 up to s+6, the cycle of its filter clear. The reports of
these groups belong to the epoch that the strobe ends. The heap and the Bloom
filter are emptied at the strobe, and every report of the ended epoch that
the intake has not decided by s-1 is dropped and counted once:

- the intake drops every report transferred from a slice up to s+6 that it
  has not decided before the strobe, whether it waits in the intake at the
  strobe or is transferred in s to s+6, and counts it in ``RPT_EPOCH``,
- each slice drops the reports still in its report queue at the end of s+6,
  those pushed in s+6 included, and counts them in ``SLICE_CNT`` with k = 4.
  A slice drops at most 4 reports at a clear.

A report transferred in s+6 leaves the slice's queue before the clear and is
dropped by the intake, and its page does not enter the new filter. A page
that crossed late in an epoch is thus held by neither the new heap nor the
new filters, and it enters the new epoch's heap through its next crossing,
ranked by its new time. With the intake queue and the report queues
empty and the heap ready, the outcome for a page whose report comes from a
record at the pins in cycle t that issues directly is:

.. list-table:: Crossing record in cycle t against the strobe in cycle s
   :header-rows: 1
   :widths: 22 78

   * - record
     - outcome
   * - t up to s-16
     - taken from the slice in t+11, decided in t+15 and inserted before the
       strobe. Emptied with the heap. The page's next crossing in the new
       epoch is reported and inserted with its new time.
   * - t from s-15 to s-5
     - taken from the slice in t+11, which is s-4 to s+6, and dropped by the
       intake. Counted in ``RPT_EPOCH`` for cycle s if t is at most s-12,
       and for t+12 otherwise. The page's next crossing in the new epoch is
       reported and inserted with its new time.
   * - t from s-4 to s-2
     - pushed into the slice's report queue in t+8, which is s+4 to s+6, and
       dropped there at the end of s+6 before it can be taken. Counted in
       the slice's ``SLICE_CNT`` with k = 4 at the end of s+7. The page's next
       crossing in the new epoch is reported and inserted with its new time.
   * - t from s-1
     - counts in the new epoch, with a time from s

A record that waits w cycles in the conflict queue, alone or merged into an
entry, has the outcome of a record in t+w that issues directly, because both
the halving and the epoch of its report follow the cycle in which its group
issues. A record in s-2 that waits one cycle therefore counts after the
halving and is reported in the new epoch with time 0. A report that waits in
the intake queue or for the heap is decided later, which moves the boundary
between the first two rows to earlier records. A report that waits in its
slice's report queue also moves the boundary between the second and third
rows to earlier records. The boundary at s-1 does not move with these waits.

Release 1.0 drops no report at the strobe. There a report belongs to the
epoch in which the intake decides it, and the slice keeps its report queue
across its filter clear. A report decided after the strobe is inserted into
the new epoch's heap with the time of its crossing in the old epoch, and it
sets the new Bloom filter. The page then ranks behind every page that crossed
earlier in the new epoch, and none of its crossings in the new epoch enters
the heap. It is a candidate of the new epoch once, with its old time, and is
still launched unless the heap is emptied first. With the same conditions the
outcome in release 1.0 is:

.. list-table:: Crossing record in cycle t against the strobe in cycle s
   (release 1.0)
   :header-rows: 1
   :widths: 22 78

   * - record
     - outcome
   * - t up to s-16
     - decided before the strobe and emptied with the heap. The page's next
       crossing in the new epoch is reported and inserted with its new time.
   * - t from s-15 to s-5
     - taken from the slice in t+11, decided in s+2 to s+10 and inserted with
       its old time. The slice reports the page's next crossing again, and the
       intake discards it on a Bloom hit (``RPT_BLOOM``).
   * - t from s-4 to s-2
     - taken from the slice in s+7 to s+9, after the slice's recently-reported
       filter was cleared, so the page enters the new filter of that slice.
       Decided in s+11 to s+13 and inserted with its old time. The slice
       does not report the page again in the new epoch.
   * - t from s-1
     - counts in the new epoch, with a time from s

In release 1.0, reports that wait in the intake queue or in a slice's report
queue move the window to earlier records.

Reset
=====

``clk`` must run while ``rst_n`` is low, and ``rst_n`` must stay low for at
least 8 cycles, so that the reset reaches every partition before the pin
rises. A reset of the engine alone, with the link layers and controllers
running, then has this effect at the ports:

.. list-table:: Engine reset, counted from the first cycle with ``rst_n`` high
   :header-rows: 1
   :widths: 20 80

   * - cycle
     - effect
   * - ``rst_n`` low
     - with edge 1 the first rising edge of ``clk`` after the pin falls, the
       ports work as in normal operation up to and including edge 3, and a
       transfer completed at edges 1 to 3 is a normal transfer. From edge 3
       the top's regions and the partitions are in reset, and
       ``n_rd_req_valid``, ``n_rd_ret_credit``, ``s_wr_valid``,
       ``s_cmt_req`` and ``w_reg_ack`` are low until the reset ends. No port
       then accepts a transfer, and records and returns are ignored. A fall
       too close to edge 1 for the synchronizer's first stage to take it
       moves each of these steps one edge later, to edge 4. At power-up,
       with ``rst_n`` low from the start, edge 1 is the first rising edge
       of ``clk``, and the five outputs are undefined until edge 3.
   * - 0 to 2
     - outputs stay low, records and returns are ignored, no register request
       is taken
   * - 3
     - the top leaves reset. Records and register requests present at the
       pins from cycle 3 are taken. Returns are still ignored.
   * - 4
     - the partitions leave reset and the drain window starts. Returns from
       cycle 4 are handled and credited.
   * - 5 to 12
     - the 8 initial credit pulses
   * - 15
     - acknowledge of a register request held high through the reset
   * - 6 + ``DRAIN_CYCLES``
     - earliest far read, cycle 4,102 with the reset value
   * - 65,539
     - first epoch strobe

A far read request, near write or commit request that is not transferred by
edge 3 (edge 4 after a late fall) is cut by the reset and withdrawn. The
controller must take a withdrawn commit or near write as possibly applied. A
register request that is not acknowledged by then is forgotten without an
acknowledge, and if the master holds it, it is executed again after the
reset. Every register returns to its reset value, and the free-frame queue,
the heap, the slots and all counters are empty. The frames of migrations cut
by the reset are not returned to the queue. The link's
return credit counter is cleared by the same reset. Returns in the drain
window are dropped, credited and counted. The next commit request waits until
``s_cmt_ack`` is low.

Because a withdrawn commit may have been applied, software rebuilds the
free-frame queue from the controller's remap table after an engine reset.

No partition has a reset of its own at the ports. Each slice, the copy engine
and each region of the top take their reset from the one synchronizer behind
``rst_n``, through a register of their own, so every partition is reset with
the engine and leaves reset in cycle 4, one cycle after the top's own logic. A
partition is never reset alone, and the table above is the only reset that
the ports show.

The testbench checks the table in two runs. Run ``resets`` applies the reset
in mid-traffic twice, once with reads outstanding in every slot and a commit
waiting for its acknowledge, and once for the minimum 8 cycles while copies
run. After each it presents records in cycles 0, 2 and 3 and a register read
held from cycle 0, which is acknowledged in cycle 15 with the register's reset
value. After the first it checks that only the records of cycle 3 are counted,
and that the late returns of reads from before the reset, sent as soon as the
link holds a credit, are dropped, credited and counted. Run ``credits`` checks
the 8 credit pulses in cycles 5 to 12 after a reset. Every run checks that
each output valid, request, acknowledge and credit is low while the engine is
in reset and in cycle 0.

Ordering contract
=================

A write record presented at the record ports in cycle t is ordered:

- after every far read accepted up to cycle t+4, and before every far read
  accepted from cycle t+5 on,
- before every remap commit first presented on ``s_cmt_req`` in cycle t+6 or
  later,
- after a remap commit first presented on ``s_cmt_req`` up to cycle t+5. The
  controller redirects such a write to the near frame.

The engine keeps this order by setting the dirty bit of the line at the end of
cycle t+4 whenever a read of the line was presented up to t+4. The commit
decision of t+5 sees it, and its registered request would appear in t+6. A
dirty line is copied again in the next pass. The near frame therefore holds the
latest far data of every line from the first cycle of a commit request.

.. list-table:: Write record in cycle t against the read of its line, first
   presented in P from an empty output buffer
   :header-rows: 1
   :widths: 25 75

   * - record
     - outcome
   * - t up to P-6
     - the read returns the new data, and the line is not copied again
   * - t = P-5
     - the read returns the new data, and the line is copied once more,
       which is harmless
   * - t from P-4
     - the line is dirty and is copied again in the next pass

.. list-table:: Write record in cycle t against a commit request first
   presented in c
   :header-rows: 1
   :widths: 25 75

   * - record
     - outcome
   * - t up to c-6
     - the line is dirty at the grant, no request is made, and another pass
       starts
   * - t from c-5
     - the commit stands, and the controller redirects the write near

With the last near write of a pass accepted in w, the request would rise in
c = w+4. Records up to w-2 then cause another pass, and records from w-1 are
redirected. A read that waits in the output buffer is marked earlier than the
cycle before its presentation, which only moves these bounds to the safe side.
A record to a line that the first pass has not yet presented sets nothing,
since the read that follows returns the new data. Records to a page
whose commit request is up, or whose migration is aborting, are ignored.

Requests that meet
==================

The tables give the outcome wherever requests meet on one address or
resource. Cycle names are those of the sections above.

.. list-table:: Tracking
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - one page in both lanes of a link in one cycle
     - one group with an increment of 2, both records counted, at most one
       report
   * - a record whose page already waits in the conflict queue
     - merges into the entry, up to 255 records, and never issues alone
   * - two records that use one bank in any row in one cycle
     - do not issue together. The older issues, and the other waits.
   * - records to one word or one counter in consecutive cycles
     - the word is forwarded, and both increments count in issue order
   * - a record and the epoch strobe on one word
     - the record sees the halving if it issues two cycles after the strobe
       at the slice or later. Every word is halved exactly once per epoch.
   * - a record and the sweep on one bank in one cycle
     - the record uses the bank and the sweep waits
   * - a counter at 0xFFFF
     - stays at 0xFFFF, and halving gives 0x7FFF
   * - a record to a blocked bank
     - waits in the conflict queue, and is dropped and counted only if the
       queue is full
   * - a record when the conflict queue is full
     - dropped and counted
   * - a crossing of a page in the filter or waiting in the report queue
     - not reported and not counted
   * - a crossing when the report queue is full
     - counted, and raised again at the page's next crossing access
   * - a crossing when the filter is full
     - counted as lost
   * - two crossings in one cycle
     - the first group's page is pushed first
   * - a report accepted and another pushed in one cycle
     - the push lands behind the remaining entries, and the accept frees no
       room in that cycle
   * - a report accepted in the cycle the filter clears
     - the page does not enter the new filter, and the intake drops the
       report and counts it in ``RPT_EPOCH``. Release 1.0 keeps the report.
   * - a report waiting in the report queue, or pushed, in the cycle the
       filter clears
     - dropped and counted in ``SLICE_CNT`` with k = 4. In release 1.0 it
       stays queued and its page enters the new filter when it is accepted.
   * - a seed write while records of a page wait in the queue
     - they keep their old indexes, and a new record of the page still merges
       into the entry

.. list-table:: Candidates and launches
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two slices report one page in one epoch
     - the first one decided is inserted, and the others count
       ``RPT_BLOOM``
   * - report of a page against its launch in cycle p
     - a decision up to p found the page in the heap and so in the Bloom
       filter, and counts ``RPT_BLOOM``. No report is decided in p+1, and
       decisions from p+2 see the page as launching and count
       ``RPT_ACTIVE``.
   * - report of a page against its commit
     - the page is active until its slot frees and is in the recently
       committed list from the cycle after the request rises. A decision up
       to k+2, for an acknowledge in k, counts ``RPT_ACTIVE``, and a later
       one ``RPT_RECENT``.
   * - report of a page against its abort
     - after the slot frees the page is not blocked. A later report may
       insert it again if the Bloom filter allows it.
   * - heap pop against an insertion
     - the pop goes first
   * - launcher pop against the epoch strobe
     - no pop starts in a strobe cycle. A pop one cycle earlier launches, and
       the heap is empty after the strobe.
   * - report decision against the epoch strobe
     - no decision in the strobe cycle or the cycle after. A report inserted
       before the strobe is emptied with the heap. A report of the ended
       epoch that is not decided before the strobe is dropped and counted, as
       section Candidates and launches states. In release 1.0 it is decided
       after the strobe, uses the cleared Bloom filter and enters the new
       heap with its old time.
   * - ``FREE_PUSH`` against an aborted frame in the same cycle
     - both are taken. The refusal test uses the count before both, and the
       aborted frame leaves the queue first.

.. list-table:: Migration
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a write record against the read of its line
     - as the ordering contract's table states
   * - a write record against a commit
     - as the ordering contract's table states
   * - a write record while its migration waits for the commit port
     - the dirty bitmap is checked again in every cycle of the wait, the
       grant cycle included, and another pass starts instead of the request
   * - two migrations ready for the commit port
     - the lower slot is granted. The other is granted only after the first
       handshake has ended, with ``s_cmt_req`` and ``s_cmt_ack`` both low.
   * - a poisoned return against the reads of its migration
     - the migration aborts at the end of r+1 for a return in r. Its returns
       from r+1 on are dropped. One more read of it can still be presented
       from r+2.
   * - a return for a migration that is aborting
     - dropped and credited, not counted, poisoned or not
   * - a poisoned return whose tag is not outstanding
     - dropped, credited and counted in ``COPY_CNT(3)``, with no abort
   * - an abort against a relaunch of its frame
     - the frame re-enters the free-frame queue only after the last return
       and last near write of the aborted migration. No line of the old page
       reaches the frame after its relaunch.
   * - several aborted migrations releasing frames
     - one frame per cycle, lowest slot first
   * - a descriptor against a slot that frees
     - the freed slot is offered from the cycle after it frees, three cycles
       after the commit acknowledge

.. list-table:: Registers
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a register write against running traffic
     - the new value is used from the end of R+4 at the top, from R+5 at the
       copy engine and from R+6 at the slices, except ``CTRL.track_en``,
       which reaches them in R+5, with the record cycles of section
       Tracking. A decision
       or launch already made stands. With ``launch_en`` cleared no pop
       starts from R+5, and a popped page still launches.
   * - ``EPOCH_LEN`` write against a strobe
     - a strobe due in R+6 does not happen, and the next one is in R+6+L. A
       strobe in R+5 takes place.
   * - a counter read against its event
     - a top counter includes an event of cycle x if R+5 is x+2 or later. A
       slice counter includes the changes made at the end of R+6 or earlier.
   * - a register request while another is in progress
     - not taken until the first is acknowledged. A request held high in the
       acknowledge cycle belongs to the finished access.

Partition ports
===============

Slice
-----

Every input and output of ``hpm_slice`` is registered next to its pin, except
that ``rpt_ready`` acts on the report queue directly. ``rpt_valid`` and
``rpt_data`` come from registers. The cycle timing at these ports is given in
the Cleat-HPM specification, section Sketch slice. The top writes the slice's
registers at least 13 cycles apart, holds ``cfg_rd_addr`` for at least 3
cycles, and strobes at least 1,024 cycles apart, counting the end of the
slice's reset as a strobe.

.. list-table:: ``hpm_slice`` ports
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - width
     - dir
     - function
   * - ``clk``
     - 1
     - in
     - clock
   * - ``rst_n``
     - 1
     - in
     - synchronous reset from the top's reset register
   * - ``scan_en``
     - 1
     - in
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - scan chains
   * - ``rec_data``
     - 96
     - in
     - two records from the top's ingress register
   * - ``cfg_epoch``
     - 1
     - in
     - epoch strobe, same cycle at every slice
   * - ``cfg_track_en``
     - 1
     - in
     - 0 makes the slice ignore records
   * - ``cfg_write``
     - 1
     - in
     - register write, one cycle
   * - ``cfg_addr``
     - 4
     - in
     - register written (0 to 4 seed of row r, 8 threshold, 9 time shift)
   * - ``cfg_wdata``
     - 40
     - in
     - write data
   * - ``cfg_rd_addr``
     - 4
     - in
     - read select, held by the top
   * - ``sts_rdata``
     - 40
     - out
     - data of the register that ``cfg_rd_addr`` selects, two cycles after
       the select (0 to 4 seeds, 8 threshold, 9 time shift, 10 to 14 the
       five counters, other values 0)
   * - ``rpt_valid``
     - 1
     - out
     - report valid
   * - ``rpt_ready``
     - 1
     - in
     - report ready
   * - ``rpt_data``
     - 56
     - out
     - ``{time[15:0], page[39:0]}``

Copy engine
-----------

The far read, return, near write and commit ports of ``hpm_copy`` connect
straight to the top pins, with only the reset gating of the outputs between.
``rd_req_ready`` and ``wr_ready`` drive the skid buffers without a register.
All other ports are registered next to their pins. A write record reaches
``snp_*`` two cycles after the top pins. ``desc_ready`` comes from a register,
and a descriptor accepted in cycle x shows its page on ``act_*`` in x+2. The
timing of the ports that reach the top pins is given in sections Migration
timing and Ordering contract.

.. list-table:: ``hpm_copy`` ports
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - width
     - dir
     - function
   * - ``clk``, ``rst_n``, ``scan_en``
     - 1 each
     - in
     - clock, synchronous reset, scan shift enable
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - scan chains
   * - ``desc_valid``, ``desc_ready``
     - 1, 1
     - in, out
     - descriptor handshake
   * - ``desc_data``
     - 80
     - in
     - ``{near_frame[79:40], far_page[39:0]}``
   * - ``rd_req_valid``, ``rd_req_ready``
     - 1, 1
     - out, in
     - far read request handshake, to ``n_rd_req_*``
   * - ``rd_req_addr``, ``rd_req_tag``
     - 52, 7
     - out
     - far address and tag
   * - ``rd_ret_valid``, ``rd_ret_tag``, ``rd_ret_poison``
     - 1, 7, 1
     - in
     - far read return, from ``n_rd_ret_*``
   * - ``rd_ret_data``
     - 512
     - in
     - returned line
   * - ``rd_ret_credit``
     - 1
     - out
     - one pulse per credit
   * - ``wr_valid``, ``wr_ready``
     - 1, 1
     - out, in
     - near write handshake, to ``s_wr_*``
   * - ``wr_addr``, ``wr_data``
     - 52, 512
     - out
     - near address and line
   * - ``cmt_req``, ``cmt_ack``
     - 1, 1
     - out, in
     - four-phase commit, to ``s_cmt_*``
   * - ``cmt_far_page``, ``cmt_near_frame``
     - 40, 40
     - out
     - remap
   * - ``snp_valid``
     - 8
     - in
     - write records, index 2 x link + lane, already valid and write
   * - ``snp_page``, ``snp_line``
     - 320, 48
     - in
     - 40-bit page and 6-bit line of each write record
   * - ``act_valid``, ``act_page``
     - 8, 320
     - out
     - slot s is busy with page ``act_page[40s+39:40s]``
   * - ``free_valid``, ``free_frame``
     - 1, 40
     - out
     - frame of an aborted migration, back to the free-frame queue
   * - ``cfg_pass_limit``
     - 3
     - in
     - passes allowed, 1 to 7, where 0 acts as 1
   * - ``cfg_drain_cycles``
     - 16
     - in
     - length of the drain window
   * - ``cfg_rd_addr``
     - 2
     - in
     - counter select
   * - ``sts_rdata``
     - 32
     - out
     - 0 commits, 1 pass-limit aborts, 2 poison aborts, 3 dropped returns
