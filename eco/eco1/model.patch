diff -ruN a/model/hpm_model/__init__.py b/model/hpm_model/__init__.py
--- a/model/hpm_model/__init__.py	2026-12-22 17:21:21.000000000 +0000
+++ b/model/hpm_model/__init__.py	2026-12-22 18:23:27.138259949 +0000
@@ -1,7 +1,7 @@
 from .constants import HASH_MASKS, SEED_RESET
 from .records import Record, pack_link, unpack_link, far_address, near_address, split_address
 from .sketch import Report, Sketch, Slice, row_index, split_index, report_time, run_epochs
-from .top import (BloomFilter, CandidateHeap, Candidate, Descriptor, FreeFrameQueue, RecentList, Top,
+from .top import (BloomFilter, CandidateHeap, Candidate, Descriptor, FreeFrameQueue, Intake, RecentList, Top,
                   bloom_indexes, launch_order)
 from .copy import (CopyEngine, CopyTiming, DirtyTracker, FarMemory, MigrationResult, NearMemory, check_commit,
                    commit_after_write, line_data, read_sees_write, simulate_migration)
diff -ruN a/model/hpm_model/constants.py b/model/hpm_model/constants.py
--- a/model/hpm_model/constants.py	2026-12-22 17:21:21.000000000 +0000
+++ b/model/hpm_model/constants.py	2026-12-22 18:23:27.138491039 +0000
@@ -82,6 +82,7 @@
 REG_LAUNCHES = 0x045
 REG_FREE_REFUSED = 0x046
 REG_EPOCHS = 0x047
+REG_RPT_EPOCH = 0x048
 REG_COPY_CNT = 0x050
 
 
diff -ruN a/model/hpm_model/sketch.py b/model/hpm_model/sketch.py
--- a/model/hpm_model/sketch.py	2026-12-22 17:21:21.000000000 +0000
+++ b/model/hpm_model/sketch.py	2026-12-22 18:23:27.138689830 +0000
@@ -103,7 +103,8 @@
     update() takes one update group (a page and its increment) in the epoch of
     its issue, with the epoch cycle count that its report would carry.  With
     auto_accept the top takes every report at once, so the report queue never
-    holds anything when the next group arrives.
+    holds anything when the next group arrives.  epoch() drops the reports
+    still queued and counts them with the attempts on a full report queue.
     """
 
     def __init__(self, index=0, rows=constants.DEFAULT_ROWS, seeds=None, threshold=constants.THRESHOLD_RESET,
@@ -155,6 +156,8 @@
     def epoch(self):
         self.sketch.halve()
         self.filter.clear()
+        self.queue_full += len(self.queue)
+        self.queue.clear()
 
     def waiting(self, page):
         return page in self.filter or any(report.page == page for report in self.queue)
diff -ruN a/model/hpm_model/slice_cycle.py b/model/hpm_model/slice_cycle.py
--- a/model/hpm_model/slice_cycle.py	2026-12-22 17:21:21.000000000 +0000
+++ b/model/hpm_model/slice_cycle.py	2026-12-22 18:28:51.422825614 +0000
@@ -12,6 +12,7 @@
 STROBE_TO_HALVING_ISSUE = 2
 STROBE_TO_BANK = 4
 STROBE_TO_FILTER_CLEAR = 6
+CHECK_TO_COUNTER = 1
 WRITE_TO_SEED = 2
 WRITE_TO_THRESHOLD = 2
 WRITE_TO_SHIFT_ISSUE = 3
@@ -56,7 +57,12 @@
     Construction is the end of a reset at pin cycle start - 1, which acts as
     an epoch strobe, so the first record that counts is at the pins in cycle
     start.  Call step() once per cycle with that cycle's pin values; it
-    returns (rpt_valid, rpt_data) as driven in the cycle.
+    returns (rpt_valid, rpt_data) as driven in the cycle.  The filter clear
+    six cycles after a strobe also empties the report queue, pushes of that
+    cycle included; those reports are listed in dropped with the clear's
+    cycle and counted with the attempts on a full report queue.  The
+    counters here change in the report check's own cycle, and the slice's
+    registers CHECK_TO_COUNTER cycles later.
     """
 
     def __init__(self, index=0, rows=constants.DEFAULT_ROWS, start=0):
@@ -87,6 +93,7 @@
         self.groups = []
         self.reports = []
         self.pushed = []
+        self.dropped = []
 
     def reset_sweep(self):
         for row in range(self.rows):
@@ -159,7 +166,7 @@
             self.hashed[issue_cycle] = [NewRecord(page, count, tuple(self.sketch.indexes(page)))
                                         for page, count in sampled]
 
-        # port transfer, pushes and filter clear at the end of the cycle
+        # port transfer, pushes, then filter and report queue clear
         if rpt_valid and rpt_ready:
             report = self.report_queue.popleft()
             self.filter.append(report.page)
@@ -169,6 +176,9 @@
             self.pushed.append((cycle, report))
         if cycle - STROBE_TO_FILTER_CLEAR in self.strobes:
             self.filter.clear()
+            self.queue_full += len(self.report_queue)
+            self.dropped += [(cycle, report) for report in self.report_queue]
+            self.report_queue.clear()
         self.strobes = {strobe for strobe in self.strobes if strobe >= cycle - STROBE_TO_FILTER_CLEAR}
 
         # pins
@@ -326,15 +336,19 @@
     takes the records of the four links at the top's pins in cycle t and
     whether cfg_epoch is high at the slices in cycle t + 1.  The top grants
     rpt_ready to one slice per cycle, round robin, from rpt_valid two cycles
-    earlier; the intake queue is assumed never full.
+    earlier; the intake queue is assumed never full.  With an intake (an
+    Intake of the top model) each transfer is handed to it in the cycle
+    after, with the strobe of that cycle.
     """
 
-    def __init__(self, rows=constants.DEFAULT_ROWS, first_cycle=3):
+    def __init__(self, rows=constants.DEFAULT_ROWS, first_cycle=3, intake=None):
         self.cycle = first_cycle
         self.slices = [SliceCycle(index, rows, start=first_cycle + 1) for index in range(constants.LINK_COUNT)]
         self.valid_history = deque([[False] * constants.LINK_COUNT] * 2, maxlen=2)
         self.last_granted = constants.LINK_COUNT - 1
         self.accepted = []
+        self.intake = intake
+        self.transfer = None
 
     def grant(self):
         earlier = self.valid_history[0]
@@ -348,6 +362,7 @@
     def step(self, links=((), (), (), ()), epoch=False, track_en=True, writes=()):
         granted = self.grant()
         valid_now = []
+        transfer = None
         for index, model in enumerate(self.slices):
             head = model.report_queue[0] if model.report_queue else None
             valid, _ = model.step(links[index], epoch=epoch, track_en=track_en, rpt_ready=granted == index,
@@ -355,7 +370,13 @@
             valid_now.append(valid)
             if valid and granted == index:
                 self.accepted.append((model.cycle - 1, head))
+                transfer = head
         self.valid_history.append(valid_now)
+
+        # the slices' cycle here is the top's cycle + 1
+        if self.intake is not None:
+            self.intake.step(self.cycle + 1, self.transfer, epoch)
+        self.transfer = transfer
         self.cycle += 1
 
     def run(self, cycles, strobes=()):
diff -ruN a/model/hpm_model/timing.py b/model/hpm_model/timing.py
--- a/model/hpm_model/timing.py	2026-12-22 17:21:21.000000000 +0000
+++ b/model/hpm_model/timing.py	2026-12-22 19:50:57.889958070 +0000
@@ -27,11 +27,31 @@
     return list(range(first, until, length))
 
 
+def restart_strobes(strobes, restart, until, length):
+    """Strobes around an EPOCH_LEN write first at the register pins in cycle restart.
+
+    strobes is the schedule before the write.  The restart acts in
+    restart + 5, so a strobe in that cycle still takes place and one due in
+    restart + 6 does not, and the new schedule starts in restart + 6 + L.
+    """
+    kept = [strobe for strobe in strobes if strobe <= restart + REGISTER_ACT_DELAY]
+    return kept + strobe_cycles(until, length, restart)
+
+
 def counter_includes(event_cycle, request_cycle):
     """True when a register read first at the pins in request_cycle sees an event of event_cycle."""
     return request_cycle + REGISTER_ACT_DELAY >= event_cycle + 2
 
 
+SLICE_READ_CHANGES = 6
+
+
+def slice_counter_includes(change_cycle, request_cycle):
+    """True when a read of SLICE_CNT first at the pins in request_cycle sees a change made at the end of
+    change_cycle."""
+    return change_cycle <= request_cycle + SLICE_READ_CHANGES
+
+
 def governing_strobe(record_cycle, strobes, reset_strobe=RESET_STROBE):
     """Strobe cycle whose epoch counts a record at the top's pins that issues without waiting.
 
diff -ruN a/model/hpm_model/top.py b/model/hpm_model/top.py
--- a/model/hpm_model/top.py	2026-12-22 17:21:21.000000000 +0000
+++ b/model/hpm_model/top.py	2026-12-22 18:49:32.119341120 +0000
@@ -135,11 +135,13 @@
 class Top:
     """Report intake, candidate heap, free frames and launcher.
 
-    intake() applies the discard checks at heap insertion in the order
-    active, recently committed, Bloom filter; launch() pops the root and
-    checks it again against the active pages and the recently committed
-    list, counting a drop there in RPT_ACTIVE or RPT_RECENT as well.  The
-    copy engine's busy slots and the launching page are the set `active`.
+    intake() takes a report and decides it at once; decide() applies the
+    discard checks at heap insertion in the order active, recently
+    committed, Bloom filter.  launch() pops the root and checks it again
+    against the active pages and the recently committed list, counting a
+    drop there in RPT_ACTIVE or RPT_RECENT as well.  The copy engine's busy
+    slots and the launching page are the set `active`.  Reports dropped for
+    their epoch are counted in epoch_drops by Intake, which adds the timing.
     """
 
     def __init__(self):
@@ -157,6 +159,7 @@
         self.launches = 0
         self.launch_discards = 0
         self.epochs = 0
+        self.epoch_drops = 0
 
     def epoch(self):
         self.heap.clear()
@@ -165,6 +168,9 @@
 
     def intake(self, report):
         self.accepted += 1
+        return self.decide(report)
+
+    def decide(self, report):
         if report.page in self.active:
             self.discard_active += 1
             return "active"
@@ -219,9 +225,71 @@
             "LAUNCHES": self.launches,
             "FREE_REFUSED": self.free.refused,
             "EPOCHS": self.epochs,
+            "RPT_EPOCH": self.epoch_drops,
         }
 
 
+# intake timing in the top's cycles
+TAKE_TO_DECISION = 3
+DECISION_SPACING = 2
+STROBE_DROP_CYCLES = 7
+
+
+class Intake:
+    """The report intake cycle by cycle, in the cycles of the top's pins.
+
+    step() takes the report transferred at a slice port in the cycle before
+    (None for none) and whether the epoch strobe is high in this cycle.  A
+    report taken in cycle x is decided in x + 3 at the earliest, in queue
+    order, at most one every two cycles and never in a strobe cycle or the
+    cycle after.  The heap is taken as always ready and the launcher as
+    idle, so decisions that wait for an insert or a pop come later in the
+    hardware than here.
+
+    A report belongs to the epoch of its crossing.  The strobe drops every
+    report taken up to its cycle and not yet decided, and the reports taken
+    in the seven cycles after it are dropped as they arrive, since they left
+    their slice before its filter clear.  Dropped reports count in
+    RPT_EPOCH; epoch_events holds the cycle of each such counter event, the
+    strobe or the take.
+    """
+
+    def __init__(self, top=None):
+        self.top = top if top is not None else Top()
+        self.queue = deque()
+        self.last_decision = None
+        self.last_strobe = None
+        self.decisions = []
+        self.take_events = []
+        self.epoch_events = []
+
+    def step(self, cycle, report=None, epoch=False):
+        near_strobe = self.last_strobe is not None and cycle - self.last_strobe <= 1
+        spaced = self.last_decision is None or cycle - self.last_decision >= DECISION_SPACING
+        if self.queue and not epoch and not near_strobe and spaced:
+            taken, head = self.queue[0]
+            if cycle - taken >= TAKE_TO_DECISION:
+                self.queue.popleft()
+                self.last_decision = cycle
+                self.decisions.append((cycle, head, self.top.decide(head)))
+
+        if report is not None:
+            self.top.accepted += 1
+            self.take_events.append(cycle)
+            self.queue.append((cycle, report))
+
+        if epoch:
+            self.last_strobe = cycle
+            self.top.epoch_drops += len(self.queue)
+            self.epoch_events += [cycle] * len(self.queue)
+            self.queue.clear()
+            self.top.epoch()
+        elif report is not None and self.last_strobe is not None and cycle - self.last_strobe <= STROBE_DROP_CYCLES:
+            self.queue.pop()
+            self.top.epoch_drops += 1
+            self.epoch_events.append(cycle)
+
+
 def launch_order(reports, frames, slots=constants.COPY_SLOTS, recent=()):
     """Descriptors of one epoch when every report is in the heap before the first launch.
 
diff -ruN a/model/tests/test_epoch_drops.py b/model/tests/test_epoch_drops.py
--- a/model/tests/test_epoch_drops.py	1970-01-01 00:00:00.000000000 +0000
+++ b/model/tests/test_epoch_drops.py	2026-12-22 19:50:57.890373274 +0000
@@ -0,0 +1,174 @@
+import random
+
+from hpm_model import Intake, Record, Report, Slice
+from hpm_model.sketch import row_index
+from hpm_model.slice_cycle import CHECK_TO_COUNTER, STROBE_TO_FILTER_CLEAR, SliceCycle, Tracker
+from hpm_model.timing import counter_includes, restart_strobes, slice_counter_includes
+
+STROBE = 1500
+
+
+def run_tracker(records, until, strobe=STROBE):
+    """records maps a cycle at the top pins to [(link, lane, page)]; threshold 1."""
+    intake = Intake()
+    tracker = Tracker(intake=intake)
+    tracker.step(writes=[(8, 1)])
+    while tracker.cycle < until:
+        links = [[], [], [], []]
+        for link, lane, page in sorted(records.get(tracker.cycle, [])):
+            while len(links[link]) < lane:
+                links[link].append(None)
+            links[link].append(Record(page))
+        tracker.step(links, epoch=tracker.cycle + 1 == strobe)
+    return tracker, intake
+
+
+def disjoint_pair(generator):
+    while True:
+        first, second = generator.getrandbits(40), generator.getrandbits(40)
+        if all(row_index(row, first) >> 8 != row_index(row, second) >> 8 for row in range(4)):
+            return first, second
+
+
+def test_crossing_against_strobe():
+    late, other = 0x1234, 0x5678
+    for offset in range(1, 21):
+        records = {STROBE - offset: [(0, 0, late)], STROBE + 100: [(0, 0, late)], STROBE + 200: [(1, 0, other)]}
+        tracker, intake = run_tracker(records, STROBE + 300)
+        top = intake.top
+        heap = {candidate.page: candidate.time for candidate in top.heap.order()}
+        queue_drops = tracker.slices[0].queue_full
+        if offset == 1:
+            assert heap == {late: 0, other: 201}
+            assert (top.accepted, top.epoch_drops, queue_drops) == (2, 0, 0)
+        elif offset <= 4:
+            assert heap == {late: 101, other: 201}
+            assert (top.accepted, top.epoch_drops, queue_drops) == (2, 0, 1)
+            assert [report.page for _, report in tracker.slices[0].dropped] == [late]
+        elif offset <= 15:
+            assert heap == {late: 101, other: 201}
+            assert (top.accepted, top.epoch_drops, queue_drops) == (3, 1, 0)
+            taken = STROBE - offset + 12
+            assert intake.epoch_events == [max(taken, STROBE)]
+        else:
+            assert heap == {late: 101, other: 201}
+            assert (top.accepted, top.epoch_drops, queue_drops) == (3, 0, 0)
+            assert intake.decisions[0][0] == STROBE - offset + 15
+        assert top.discard_bloom == 0
+
+
+def test_slice_drops_queue_at_filter_clear():
+    model = SliceCycle(start=0)
+    model.step(writes=[(8, 1)])
+    model.run(20)
+    for page in (0x71, 0x72):
+        model.step([Record(page)])
+    model.run(20, rpt_ready=False)
+    assert len(model.report_queue) == 2
+    model.step(epoch=True, rpt_ready=False)
+    strobe = model.cycle - 1
+    model.run(5, rpt_ready=False)
+    assert len(model.report_queue) == 2
+    model.step(rpt_ready=True)
+    # the head taken in the clear cycle leaves, the other is dropped, and neither enters the new filter
+    assert [report.page for _, report in model.reports] == [0x71]
+    assert [(cycle - strobe, report.page) for cycle, report in model.dropped] == [(6, 0x72)]
+    assert model.queue_full == 1 and not model.report_queue and not model.filter
+    model.run(10)
+    model.step([Record(0x72)])
+    model.step([Record(0x71)])
+    model.run(12)
+    assert [(report.page, report.time) for _, report in model.reports[1:]] == [(0x72, 17), (0x71, 18)]
+
+
+def test_transaction_slice_drops_queue_at_epoch():
+    model = Slice(threshold=1, auto_accept=False)
+    assert model.update(0x81) is not None
+    assert model.update(0x82) is not None
+    model.accept()
+    model.epoch()
+    assert not model.queue and model.queue_full == 1
+    assert model.update(0x82) is not None
+
+
+def test_intake_flushes_at_strobe_and_drops_window():
+    intake = Intake()
+    reports = {cycle: Report(0x900 + cycle - STROBE + 8, 0, 0) for cycle in range(STROBE - 8, STROBE + 10)}
+    for cycle in range(STROBE - 8, STROBE + 12):
+        intake.step(cycle, reports.get(cycle), epoch=cycle == STROBE)
+    decided = [(cycle - STROBE, report.page) for cycle, report, _ in intake.decisions]
+    # decisions at x + 3, one in two cycles, none in s or s + 1
+    assert decided == [(-5, 0x900), (-3, 0x901), (-1, 0x902), (11, 0x910)]
+    assert len(intake.top.heap) == 1 and intake.top.accepted == 18
+    assert intake.top.epoch_drops == 6 + 7
+    assert intake.epoch_events == [STROBE] * 6 + list(range(STROBE + 1, STROBE + 8))
+    assert intake.top.counters()["RPT_EPOCH"] == 13
+
+
+def test_four_slices_in_one_cycle_before_strobe():
+    generator = random.Random(3)
+    first, second = disjoint_pair(generator)
+    pages = [first, second] + [generator.getrandbits(40) for _ in range(3)]
+    records = {STROBE - 16: [(0, 0, pages[0]), (0, 1, pages[1]), (1, 0, pages[2]), (2, 0, pages[3]),
+                             (3, 0, pages[4])]}
+    tracker, intake = run_tracker(records, STROBE + 40)
+    assert [cycle - STROBE for cycle, _ in tracker.accepted] == [-5, -4, -3, -2, -1]
+    assert [report.page for _, report in tracker.accepted] == [pages[0], pages[2], pages[3], pages[4], pages[1]]
+    # the first is decided before the strobe and emptied with the heap, the others wait and are dropped
+    assert [(cycle - STROBE, result) for cycle, _, result in intake.decisions] == [(-1, "inserted")]
+    assert len(intake.top.heap) == 0 and intake.epoch_events == [STROBE] * 4
+    assert not counter_includes(STROBE, STROBE - 4) and counter_includes(STROBE, STROBE - 3)
+
+
+def test_no_old_crossing_inserted_after_strobe():
+    generator = random.Random(7)
+    records = {}
+    # one record a link and cycle issues directly
+    for cycle in range(STROBE - 40, STROBE - 1):
+        records[cycle] = [(link, 0, generator.getrandbits(40)) for link in range(4)]
+    tracker, intake = run_tracker(records, STROBE + 60)
+    inserted = [cycle for cycle, _, result in intake.decisions if result == "inserted"]
+    assert inserted and max(inserted) < STROBE and len(intake.top.heap) == 0
+    assert intake.top.epoch_drops > 0 and intake.top.accepted == len(inserted) + intake.top.epoch_drops
+
+
+def test_waiting_record_issues_after_clear_and_keeps_time_zero():
+    generator = random.Random(11)
+    while True:
+        first, second = generator.getrandbits(40), generator.getrandbits(40)
+        if row_index(0, first) >> 8 == row_index(0, second) >> 8:
+            break
+    tracker, intake = run_tracker({STROBE - 2: [(1, 0, first), (1, 1, second)]}, STROBE + 40)
+    # lane a issues at s + 1 and is pushed in the clear cycle, lane b waits a cycle and counts in the new epoch
+    assert [(cycle - STROBE, report.page) for cycle, report in tracker.slices[1].dropped] == [(6, first)]
+    assert [(candidate.page, candidate.time) for candidate in intake.top.heap.order()] == [(second, 0)]
+    assert intake.top.epoch_drops == 0 and tracker.slices[1].queue_full == 1
+
+
+def test_queue_drop_read_rule():
+    tracker, _ = run_tracker({STROBE - 3: [(2, 0, 0x4321)]}, STROBE + 20)
+    [(clear, _)] = tracker.slices[2].dropped
+    change = clear + CHECK_TO_COUNTER
+    assert clear == STROBE + STROBE_TO_FILTER_CLEAR
+    assert not slice_counter_includes(change, STROBE) and slice_counter_includes(change, STROBE + 1)
+
+
+def test_restart_against_strobe():
+    # the write first at the pins in R restarts the timer in R + 5, which wins over a strobe due in R + 6
+    assert restart_strobes([1000, 2024], 994, 4000, 1024) == [2024, 3048]
+    assert restart_strobes([1000, 2024], 995, 4000, 1024) == [1000, 2025, 3049]
+    assert restart_strobes([1000, 2024], 996, 4000, 1024) == [1000, 2026, 3050]
+
+
+def test_rpt_epoch_counts_every_lost_report():
+    generator = random.Random(5)
+    records = {}
+    for cycle in range(STROBE - 30, STROBE + 5):
+        records[cycle] = [(link, lane, generator.getrandbits(40)) for link in range(4) for lane in range(2)
+                          if generator.random() < 0.3]
+    tracker, intake = run_tracker(records, STROBE + 80)
+    top = intake.top
+    decided = len(intake.decisions)
+    assert top.accepted == decided + top.epoch_drops + len(intake.queue)
+    assert all(cycle < STROBE or cycle >= STROBE + 8 + 3 for cycle, _, _ in intake.decisions)
+    assert all(event == STROBE or STROBE < event <= STROBE + 7 for event in intake.epoch_events)
diff -ruN a/model/tests/test_slice_cycle.py b/model/tests/test_slice_cycle.py
--- a/model/tests/test_slice_cycle.py	2026-12-22 17:21:21.000000000 +0000
+++ b/model/tests/test_slice_cycle.py	2026-12-22 18:23:27.139728495 +0000
@@ -172,14 +172,14 @@
     strobes = [1503]
     tracker = Tracker()
     tracker.step(writes=[(8, 1)])
-    sent = {1501: 0xA1, 1502: 0xA2, 1601: 0xA3}
+    sent = {1480: 0xA1, 1502: 0xA2, 1601: 0xA3}
     while tracker.cycle < 1700:
         cycle = tracker.cycle
         links = [[Record(sent[cycle])] if cycle in sent else [], [], [], []]
         tracker.step(links, epoch=cycle + 1 in strobes)
     times = {report.page: report.time for _, report in tracker.accepted}
     assert times == {page: record_time(cycle, strobes) for cycle, page in sent.items()}
-    assert times == {0xA1: 1499, 0xA2: 0, 0xA3: 99}
+    assert times == {0xA1: 1478, 0xA2: 0, 0xA3: 99}
 
 
 def test_one_counter_across_strobe_in_consecutive_cycles():
