from dataclasses import dataclass, field

from . import constants

# ordering contract at the pins, in cycles after a write record's cycle t
READ_ORDER_DELAY = 5
DIRTY_SET_EDGE = 4
COMMIT_ORDER_DELAY = 6

ALL_LINES = (1 << constants.LINES_PER_PAGE) - 1


def line_data(page, line, version):
    """512-bit contents of a far line after `version` write records to it."""
    value = 0
    for word in range(8):
        field = (version & 0x7FFF) << 49 | word << 46 | (line & 0x3F) << 40 | (page & constants.PAGE_MASK)
        value |= field << (64 * word)
    return value


def lines_of(bitmap):
    return [line for line in range(constants.LINES_PER_PAGE) if bitmap >> line & 1]


def bitmap_of(lines):
    value = 0
    for line in lines:
        value |= 1 << line
    return value


def read_sees_write(accept_cycle, record_cycle):
    return accept_cycle >= record_cycle + READ_ORDER_DELAY


def commit_after_write(commit_cycle, record_cycle):
    """True when a commit first presented in commit_cycle is ordered after the write record.

    Otherwise the controller already redirects the write to the near frame.
    """
    return commit_cycle >= record_cycle + COMMIT_ORDER_DELAY


class FarMemory:
    """Far lines as versions, changed by write records at the pins."""

    def __init__(self):
        self.records = {}

    def write(self, page, line, cycle):
        self.records.setdefault((page, line), []).append(cycle)

    def version(self, page, line, accept_cycle=None):
        cycles = self.records.get((page, line), [])
        if accept_cycle is None:
            return len(cycles)
        return sum(1 for cycle in cycles if read_sees_write(accept_cycle, cycle))

    def data(self, page, line, accept_cycle=None):
        return line_data(page, line, self.version(page, line, accept_cycle))


class NearMemory:
    """Near frames as the controller holds them, with remap commits."""

    def __init__(self):
        self.lines = {}
        self.remap = {}

    def write(self, frame, line, version):
        self.lines[(frame, line)] = version

    def commit(self, page, frame, cycle):
        self.remap[page] = (frame, cycle)

    def redirected(self, page, record_cycle):
        if page not in self.remap:
            return None
        frame, cycle = self.remap[page]
        return frame if not commit_after_write(cycle, record_cycle) else None

    def frame_versions(self, frame):
        return [self.lines.get((frame, line)) for line in range(constants.LINES_PER_PAGE)]


class DirtyTracker:
    """Requested and dirty bitmaps of one migration, from pin events.

    present(line, p) is a read first presented in p with the output register
    free, so it is marked (requested, dirty bit cleared) at the edge that
    ends p-1.  A write record at the top's pins in cycle t sets the dirty bit
    at the edge that ends t+4 when the line is requested at that edge, marks
    of the same edge included.  A set wins over a clear on one edge.
    """

    def __init__(self):
        self.presented = {}
        self.records = {}

    def present(self, line, cycle):
        self.presented.setdefault(line, []).append(cycle)

    def record(self, line, cycle):
        self.records.setdefault(line, []).append(cycle)

    def requested(self, cycle):
        return bitmap_of(line for line, cycles in self.presented.items() if min(cycles) <= cycle)

    def line_dirty(self, line, cycle):
        presented = self.presented.get(line, [])
        for record in self.records.get(line, []):
            edge = record + DIRTY_SET_EDGE
            if edge > cycle - 1:
                continue
            if not any(present - 1 <= edge for present in presented):
                continue
            if any(edge < present - 1 <= cycle - 1 for present in presented):
                continue
            return True
        return False

    def dirty(self, cycle):
        lines = set(self.presented) & set(self.records)
        return bitmap_of(line for line in lines if self.line_dirty(line, cycle))


@dataclass
class CopyTiming:
    """Cycle offsets of the copy engine at its pins, ready high, no contention.

    first_read: descriptor accepted in x, first far read presented in x + first_read.
    return_latency: the link's, from a read's acceptance to its return.
    return_to_write: return in r, its near write presented in r + return_to_write.
    write_to_test: last near write of a pass accepted in w, pass end test in w + write_to_test.
    decision_to_read: dirty lines found in cycle k start the next pass, first read presented in k + decision_to_read.
    test_to_grant: clean pass end test in k, earliest commit grant in k + test_to_grant.
    grant_to_commit: clean at the grant, s_cmt_req first high in grant + grant_to_commit.
    poison_to_stop: poisoned return in r, no read of the slot presented after r + poison_to_stop.
    abort_keep: returns up to r + abort_keep are still written near after a poisoned return in r.
    release_delay: last near write accepted (or last return dropped) in w, free_valid in w + release_delay.
    ack_to_free: cmt_ack high in k, cmt_req low and the slot free in k + ack_to_free.
    ack_low_to_request: cmt_ack low in m, next s_cmt_req no earlier than m + ack_low_to_request.
    """
    first_read: int = 3
    return_latency: int = 20
    return_to_write: int = 4
    write_to_test: int = 1
    decision_to_read: int = 2
    test_to_grant: int = 2
    grant_to_commit: int = 1
    poison_to_stop: int = 2
    abort_keep: int = 1
    release_delay: int = 4
    ack_to_free: int = 2
    ack_low_to_request: int = 2


@dataclass
class Pass:
    lines: list
    first_read: int
    last_read: int
    last_write: int
    test: int
    grant: int = None


@dataclass
class MigrationResult:
    page: int
    frame: int
    outcome: str
    slot: int = 0
    launch: int = 0
    passes: list = field(default_factory=list)
    commit_cycle: int = None
    ack_cycle: int = None
    free_cycle: int = None
    near_versions: dict = field(default_factory=dict)
    reads: list = field(default_factory=list)

    @property
    def committed(self):
        return self.outcome == "commit"


def check_commit(page, frame, commit_cycle, far, near):
    """Lines whose near copy differs from far memory as ordered before the commit."""
    wrong = []
    for line in range(constants.LINES_PER_PAGE):
        expected = far.version(page, line, commit_cycle - 1)
        if near.lines.get((frame, line)) != expected:
            wrong.append(line)
    return wrong


@dataclass
class Slot:
    index: int
    result: MigrationResult
    tracker: DirtyTracker
    lines: list
    pending: list
    earliest: int
    number: int = 1
    state: str = "copy"
    in_flight: int = 0
    first_read: int = None
    last_read: int = None
    last_done: int = None
    last_write: int = None
    ready_from: int = None
    grant_from: int = None
    keep_until: int = None
    stop: int = None
    free_at: int = None


class CopyEngine:
    """The copy engine cycle by cycle at its pins, with an ideal link and controller.

    The link accepts every read when presented and returns it after
    timing.return_latency; the controller accepts every near write when
    presented and raises cmt_ack ack_delay cycles after the request rises,
    lowering it the cycle after it sees the request low.  One read per
    cycle, round robin over the slots with lines left, lines in ascending
    order; near writes in arrival order; commit and free ports lowest slot
    first; a slot waiting for the commit port re-checks its dirty bitmap in
    every cycle.  latency(page, line, cycle), when given, is the link's
    latency of each read (one return per cycle, a return that would meet
    another comes a cycle later).  read_from is the first cycle a far read may be presented
    (6 + DRAIN_CYCLES after a reset at the top's pins); a freed slot takes a
    descriptor from the cycle after it is freed.
    """

    def __init__(self, timing=None, pass_limit=constants.PASS_LIMIT_RESET, far=None, ack_delay=2, read_from=0,
                 latency=None):
        self.timing = timing or CopyTiming()
        self.latency = latency
        self.read_from = read_from
        self.idle_from = [0] * constants.COPY_SLOTS
        self.limit = max(1, pass_limit)
        self.far = far if far is not None else FarMemory()
        self.near = NearMemory()
        self.ack_delay = ack_delay
        self.slots = [None] * constants.COPY_SLOTS
        self.records = {}
        self.poison = set()
        self.returns = {}
        self.writes = {}
        self.cycle = 0
        self.last_read_slot = constants.COPY_SLOTS - 1
        self.port_free = 0
        self.tags_busy = 0
        self.results = []
        self.freed = []
        self.commits = []
        self.dropped = []

    def counters(self):
        outcomes = [result.outcome for result in self.results]
        acknowledged = sum(1 for result in self.results if result.ack_cycle is not None)
        return [acknowledged, outcomes.count("pass_limit"), outcomes.count("poison"), 0]

    def free_slots(self):
        return sum(1 for slot in self.slots if slot is None)

    def active_pages(self):
        return {slot.result.page for slot in self.slots if slot is not None}

    def write_record(self, page, line, cycle):
        """A write record at the top's pins; records may be given ahead of their cycle."""
        self.far.write(page, line, cycle)
        self.records.setdefault(page, []).append((cycle, line))
        for slot in self.slots:
            if slot is not None and slot.result.page == page:
                slot.tracker.record(line, cycle)

    def poison_return(self, page, line, pass_number=1):
        self.poison.add((page, pass_number, line))

    def launch(self, page, frame, cycle=None):
        """A descriptor accepted in `cycle` (default now); runs the engine up to that cycle."""
        cycle = self.cycle if cycle is None else cycle
        if cycle < self.cycle:
            raise ValueError("launch in the past")
        self.run(cycle - self.cycle)
        idle = [index for index, slot in enumerate(self.slots) if slot is None and self.idle_from[index] <= cycle]
        if not idle:
            raise RuntimeError(f"no idle slot for a descriptor in cycle {cycle}")
        index = idle[0]
        tracker = DirtyTracker()
        for record_cycle, line in self.records.get(page, []):
            tracker.record(line, record_cycle)
        result = MigrationResult(page=page, frame=frame, outcome="commit", slot=index, launch=cycle)
        lines = list(range(constants.LINES_PER_PAGE))
        self.slots[index] = Slot(index, result, tracker, lines, list(lines), cycle + self.timing.first_read)
        self.results.append(result)
        return index

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def drain(self, limit=1000000):
        for _ in range(limit):
            if all(slot is None for slot in self.slots):
                return
            self.step()
        raise RuntimeError("copy engine did not drain")

    def release(self, slot, cycle):
        self.slots[slot.index] = None
        self.idle_from[slot.index] = cycle + 1

    def accept_cycle(self):
        """First cycle from now in which a descriptor can be accepted, or None while every slot is busy."""
        cycles = [max(self.cycle, self.idle_from[index]) for index, slot in enumerate(self.slots) if slot is None]
        return min(cycles) if cycles else None

    def close_pass(self, slot, test):
        slot.result.passes.append(Pass(list(slot.lines), slot.first_read, slot.last_read, slot.last_write, test))

    def decide(self, slot, dirty, cycle):
        if slot.number >= self.limit:
            self.abort(slot, "pass_limit")
            return
        slot.number += 1
        slot.lines = lines_of(dirty)
        slot.pending = list(slot.lines)
        slot.earliest = cycle + self.timing.decision_to_read
        slot.first_read = None
        slot.state = "copy"

    def abort(self, slot, reason):
        slot.result.outcome = reason
        slot.state = "abort"
        slot.pending = []

    def step(self):
        cycle = self.cycle
        timing = self.timing

        # returns
        for slot, line, version, poisoned in self.returns.pop(cycle, []):
            aborted = slot.state == "abort" and (slot.keep_until is None or cycle > slot.keep_until)
            if aborted or poisoned:
                if poisoned and slot.state != "abort":
                    slot.result.outcome = "poison"
                    slot.state = "abort"
                    slot.keep_until = cycle + timing.abort_keep
                    slot.stop = cycle + timing.poison_to_stop
                slot.in_flight -= 1
                self.tags_busy -= 1
                slot.last_done = cycle
                self.dropped.append((cycle, slot.result.page, line))
                continue
            self.writes.setdefault(cycle + timing.return_to_write, []).append((slot, line, version))

        # near writes
        for slot, line, version in self.writes.pop(cycle, []):
            self.near.write(slot.result.frame, line, version)
            slot.result.near_versions[line] = version
            slot.in_flight -= 1
            self.tags_busy -= 1
            slot.last_write = cycle
            slot.last_done = cycle

        # pass end, re-check, release
        for slot in self.slots:
            if slot is None:
                continue
            if slot.state == "copy" and not slot.pending and slot.in_flight == 0:
                if cycle == slot.last_write + timing.write_to_test:
                    dirty = slot.tracker.dirty(cycle)
                    self.close_pass(slot, cycle)
                    if dirty:
                        self.decide(slot, dirty, cycle)
                    else:
                        slot.state = "ready"
                        slot.ready_from = cycle + 1
                        slot.grant_from = cycle + timing.test_to_grant
            elif slot.state == "ready" and cycle >= slot.ready_from and cycle < slot.grant_from:
                dirty = slot.tracker.dirty(cycle)
                if dirty:
                    self.decide(slot, dirty, cycle)
            elif slot.state == "abort" and slot.in_flight == 0 and (slot.stop is None or cycle > slot.stop):
                if slot.free_at is None:
                    if slot.result.outcome == "poison":
                        self.close_pass(slot, None)
                    done = slot.last_done if slot.last_done is not None else cycle
                    slot.free_at = max(cycle + 1, done + timing.release_delay)
        released = False
        for slot in self.slots:
            if slot is not None and slot.state == "abort" and slot.free_at is not None and cycle >= slot.free_at \
                    and not released:
                released = True
                slot.result.free_cycle = cycle
                self.freed.append((cycle, slot.result.frame))
                self.release(slot, cycle)

        # commit port
        waiting = [slot for slot in self.slots if slot is not None and slot.state == "ready"]
        for slot in waiting:
            if cycle < slot.grant_from:
                continue
            if cycle < self.port_free:
                dirty = slot.tracker.dirty(cycle)
                if dirty:
                    self.decide(slot, dirty, cycle)
                continue
            slot.result.passes[-1].grant = cycle
            dirty = slot.tracker.dirty(cycle)
            if dirty:
                self.decide(slot, dirty, cycle)
                continue
            request = cycle + timing.grant_to_commit
            ack = request + self.ack_delay
            slot.result.commit_cycle = request
            slot.result.ack_cycle = ack
            slot.state = "commit"
            slot.free_at = ack + timing.ack_to_free
            self.near.commit(slot.result.page, slot.result.frame, request)
            self.commits.append((request, slot.result.page, slot.result.frame))
            ack_low = slot.free_at + 1
            self.port_free = ack_low + timing.ack_low_to_request - timing.grant_to_commit
        for slot in self.slots:
            if slot is not None and slot.state == "commit" and cycle >= slot.free_at:
                self.release(slot, cycle)

        # far read issue, presented in the next cycle
        for offset in range(1, constants.COPY_SLOTS + 1):
            index = (self.last_read_slot + offset) % constants.COPY_SLOTS
            slot = self.slots[index]
            if slot is None or not slot.pending or max(slot.earliest, self.read_from) > cycle + 1:
                continue
            if slot.state == "abort" and (slot.stop is None or cycle + 1 > slot.stop):
                continue
            if slot.state not in ("copy", "abort") or self.tags_busy >= constants.BUFFER_LINES:
                continue
            self.last_read_slot = index
            line = slot.pending.pop(0)
            page = slot.result.page
            present = cycle + 1
            slot.tracker.present(line, present)
            slot.result.reads.append((present, line))
            if slot.first_read is None:
                slot.first_read = present
            slot.last_read = present
            slot.in_flight += 1
            self.tags_busy += 1
            poisoned = (page, slot.number, line) in self.poison
            version = self.far.version(page, line, present)
            delay = self.latency(page, line, present) if self.latency else timing.return_latency
            arrival = present + delay
            while arrival in self.returns:
                arrival += 1
            self.returns[arrival] = [(slot, line, version, poisoned)]
            break
        self.cycle += 1


def simulate_migration(page, frame, start, records=(), timing=None, pass_limit=constants.PASS_LIMIT_RESET,
                       poison=(), far=None):
    """One migration alone in the copy engine.

    start is the cycle the descriptor is accepted; records are (cycle, line)
    write records to this page at the top's pins; poison is a set of
    (pass, line) whose return is poisoned, pass counting from 1.
    """
    engine = CopyEngine(timing, pass_limit, far)
    for cycle, line in records:
        engine.write_record(page, line, cycle)
    for number, line in poison:
        engine.poison_return(page, line, number)
    engine.launch(page, frame, start)
    engine.drain()
    return engine.results[0]
