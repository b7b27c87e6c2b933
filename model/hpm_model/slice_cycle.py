from collections import deque
from dataclasses import dataclass

from . import constants
from .sketch import Report, Sketch, report_time

# pipeline offsets inside the slice, in cycles after the pin cycle or the issue cycle
PIN_TO_ISSUE = 2
ISSUE_TO_BANK = 2
ISSUE_TO_COMPARE = 4
ISSUE_TO_REPORT_CHECK = 5
STROBE_TO_HALVING_ISSUE = 2
STROBE_TO_BANK = 4
STROBE_TO_FILTER_CLEAR = 6
WRITE_TO_SEED = 2
WRITE_TO_THRESHOLD = 2
WRITE_TO_SHIFT_ISSUE = 3
BLOCK_COUNT = 512
BLOCK_LOOKBACK = 2
ENTRY_COUNT_MAX = 255
WORDS_PER_BANK = 64
EPOCH_COUNT_MAX = (1 << 32) - 1


@dataclass
class NewRecord:
    page: int
    count: int
    indexes: tuple


@dataclass
class Entry:
    page: int
    count: int
    indexes: tuple


@dataclass
class Group:
    page: int
    amount: int
    indexes: tuple
    estimate: int = 0
    time: int = 0
    crossing: bool = False


def shares_bank(first, second):
    return any(a >> 8 == b >> 8 for a, b in zip(first, second))


class SliceCycle:
    """One slice cycle by cycle, in the cycles of its own pins.

    Construction is the end of a reset at pin cycle start - 1, which acts as
    an epoch strobe, so the first record that counts is at the pins in cycle
    start.  Call step() once per cycle with that cycle's pin values; it
    returns (rpt_valid, rpt_data) as driven in the cycle.
    """

    def __init__(self, index=0, rows=constants.DEFAULT_ROWS, start=0):
        self.index = index
        self.sketch = Sketch(rows)
        self.rows = rows
        self.threshold = constants.THRESHOLD_RESET
        self.shift = constants.TIME_SHIFT_RESET
        self.cycle = start
        self.pending = []
        self.sampled = {}
        self.hashed = {}
        self.strobes = set()
        self.epoch_zero = start + 1
        self.queue = []
        self.in_flight = {}
        self.report_queue = deque()
        self.filter = []
        self.pointers = {}
        self.flags = {}
        self.unfinished = {}
        self.reset_sweep()
        self.counted = 0
        self.drop_conflict = 0
        self.drop_blocked = 0
        self.filter_full = 0
        self.queue_full = 0
        self.groups = []
        self.reports = []
        self.pushed = []

    def reset_sweep(self):
        for row in range(self.rows):
            for bank in range(8):
                self.pointers[(row, bank)] = 0
                self.flags[(row, bank)] = [False] * WORDS_PER_BANK

    def counters(self):
        return [self.counted, self.drop_conflict, self.drop_blocked, self.filter_full, self.queue_full]

    def read_register(self, number):
        if number < self.rows:
            return self.sketch.seeds[number]
        values = {constants.SLICE_THRESHOLD: self.threshold, constants.SLICE_SHIFT: self.shift}
        if constants.SLICE_COUNTED <= number <= constants.SLICE_QUEUE_FULL:
            return self.counters()[number - constants.SLICE_COUNTED] & 0xFFFFFFFF
        return values.get(number, 0)

    def epoch_count(self, issue_cycle):
        return min(EPOCH_COUNT_MAX, issue_cycle - self.epoch_zero)

    def blocked_banks(self, issue_cycle):
        count = self.epoch_count(issue_cycle)
        if count < BLOCK_COUNT or count % 2 == 0:
            return set()
        return self.unfinished.get(issue_cycle - BLOCK_LOOKBACK, set())

    def step(self, records=(), epoch=False, track_en=True, rpt_ready=True, writes=()):
        """One pin cycle: records (lane a, lane b), cfg_epoch, cfg_track_en, rpt_ready, and register writes."""
        cycle = self.cycle

        # register writes in effect from this cycle
        for _, kind, value in [item for item in self.pending if item[0] == cycle]:
            if kind == "seed":
                row, seed = value
                self.sketch.seeds[row] = seed
            elif kind == "threshold":
                self.threshold = value
            else:
                self.shift = value
        self.pending = [item for item in self.pending if item[0] > cycle]

        # report port
        rpt_valid = bool(self.report_queue)
        rpt_data = self.report_queue[0].pack() if rpt_valid else 0

        # S7 filter and report-queue check
        pushes = []
        for group in self.in_flight.pop(cycle - ISSUE_TO_REPORT_CHECK, []):
            if group.crossing:
                self.check_report(group, pushes)

        # S6 compare
        for group in self.in_flight.get(cycle - ISSUE_TO_COMPARE, []):
            group.crossing = group.estimate >= self.threshold

        # S4 strobe clear and sweep
        self.bank_stage(cycle)

        # S2 issue
        if cycle - STROBE_TO_HALVING_ISSUE in self.strobes:
            self.sketch.halve()
            self.epoch_zero = cycle
        self.issue(cycle, self.hashed.pop(cycle, []))

        # S1 hash
        sampled = self.sampled.pop(cycle - 1, [])
        if sampled:
            issue_cycle = cycle - 1 + PIN_TO_ISSUE
            self.hashed[issue_cycle] = [NewRecord(page, count, tuple(self.sketch.indexes(page)))
                                        for page, count in sampled]

        # port transfer, pushes and filter clear at the end of the cycle
        if rpt_valid and rpt_ready:
            report = self.report_queue.popleft()
            self.filter.append(report.page)
            self.reports.append((cycle, report))
        for report in pushes:
            self.report_queue.append(report)
            self.pushed.append((cycle, report))
        if cycle - STROBE_TO_FILTER_CLEAR in self.strobes:
            self.filter.clear()
        self.strobes = {strobe for strobe in self.strobes if strobe >= cycle - STROBE_TO_FILTER_CLEAR}

        # pins
        if epoch:
            self.strobes.add(cycle)
        for number, value in writes:
            self.write_register(cycle, number, value)
        if track_en:
            lanes = [record for record in records if record is not None and record.valid]
            if len(lanes) == 2 and lanes[0].page == lanes[1].page:
                self.sampled[cycle] = [(lanes[0].page, 2)]
            elif lanes:
                self.sampled[cycle] = [(record.page, 1) for record in lanes]
        self.cycle += 1
        return rpt_valid, rpt_data

    def write_register(self, cycle, number, value):
        if number < self.rows:
            self.pending.append((cycle + WRITE_TO_SEED, "seed", (number, value & constants.PAGE_MASK)))
        elif number == constants.SLICE_THRESHOLD:
            self.pending.append((cycle + WRITE_TO_THRESHOLD, "threshold", value & 0xFFFF))
        elif number == constants.SLICE_SHIFT:
            self.pending.append((cycle + WRITE_TO_SHIFT_ISSUE, "shift", value & 0xF))

    def check_report(self, group, pushes):
        if group.page in self.filter or any(report.page == group.page for report in self.report_queue):
            return
        if any(report.page == group.page for report in pushes):
            return
        if len(self.filter) + len(self.report_queue) + len(pushes) >= constants.FILTER_ENTRIES:
            self.filter_full += 1
            return
        if len(self.report_queue) + len(pushes) >= constants.REPORT_QUEUE_ENTRIES:
            self.queue_full += 1
            return
        pushes.append(Report(page=group.page, time=group.time, slice=self.index))

    def bank_stage(self, cycle):
        if cycle - STROBE_TO_BANK in self.strobes:
            self.reset_sweep()
        used = {}
        for group in self.in_flight.get(cycle - ISSUE_TO_BANK, []):
            for row, index in enumerate(group.indexes):
                used[(row, index >> 8)] = (index >> 2) & 0x3F
        unfinished = set()
        for bank, pointer in self.pointers.items():
            if pointer >= WORDS_PER_BANK:
                continue
            flags = self.flags[bank]
            if flags[pointer] or bank not in used:
                flags[pointer] = True
                pointer += 1
                self.pointers[bank] = pointer
            if pointer < WORDS_PER_BANK:
                unfinished.add(bank)
        for bank, word in used.items():
            self.flags[bank][word] = True
        self.unfinished[cycle] = unfinished
        self.unfinished.pop(cycle - BLOCK_LOOKBACK - 1, None)

    def issue(self, cycle, arrivals):
        blocked_banks = self.blocked_banks(cycle)

        def blocked(indexes):
            return any((row, index >> 8) in blocked_banks for row, index in enumerate(indexes))

        free_at_start = constants.CONFLICT_QUEUE_ENTRIES - len(self.queue)
        owner = {entry.page: entry for entry in self.queue}
        start_count = {id(entry): entry.count for entry in self.queue}

        candidates = [entry for entry in self.queue if not blocked(entry.indexes)]
        arrivals_info = []
        for record in arrivals:
            entry = owner.get(record.page)
            is_blocked = blocked(record.indexes)
            arrivals_info.append((record, entry, is_blocked))
            if entry is None and not is_blocked:
                candidates.append(record)

        first = candidates[0] if candidates else None
        second = None
        if first is not None:
            for candidate in candidates[1:]:
                if not shares_bank(first.indexes, candidate.indexes):
                    second = candidate
                    break
        chosen = [candidate for candidate in (first, second) if candidate is not None]

        groups = []
        issued_entries = set()
        for candidate in chosen:
            if isinstance(candidate, Entry):
                amount = min(candidate.count, constants.MERGE_LIMIT)
                issued_entries.add(id(candidate))
                candidate.count -= amount
            else:
                amount = candidate.count
            groups.append(Group(candidate.page, amount, candidate.indexes))

        merged_entries = set()
        new_entries = []
        for record, entry, is_blocked in arrivals_info:
            if entry is not None:
                if start_count[id(entry)] + record.count <= ENTRY_COUNT_MAX:
                    entry.count += record.count
                    merged_entries.add(id(entry))
                else:
                    self.drop(record, is_blocked)
                continue
            if record is first:
                continue
            if free_at_start > 0:
                free_at_start -= 1
                if record is not second:
                    new_entries.append(Entry(record.page, record.count, record.indexes))
            elif record is not second:
                self.drop(record, is_blocked)

        kept = [entry for entry in self.queue if entry.count > 0]
        renewed = [entry for entry in kept if id(entry) in issued_entries and id(entry) in merged_entries]
        staying = [entry for entry in kept if entry not in renewed]
        self.queue = staying + renewed + new_entries

        count = self.epoch_count(cycle)
        for group in groups:
            self.counted += group.amount
            group.estimate = self.sketch.add_at(group.indexes, group.amount)
            group.time = report_time(count, self.shift)
            self.groups.append((cycle, group.page, group.amount))
        if groups:
            self.in_flight[cycle] = groups

    def drop(self, record, is_blocked):
        if is_blocked:
            self.drop_blocked += record.count
        else:
            self.drop_conflict += record.count

    def run(self, cycles, rpt_ready=True):
        for _ in range(cycles):
            self.step(rpt_ready=rpt_ready)


def direct_time(record_cycle, strobe_cycle, shift=0):
    """Report time of a record at the slice pins that issues without waiting."""
    return report_time(record_cycle - strobe_cycle, shift)


class Tracker:
    """The four slices and the report grants of the top, in the cycles of the top's pins.

    Cycle 0 is the first cycle with rst_n high at the top's pin; the slices
    leave reset so that the first records counted are those at the top's
    pins in cycle 3, and the end of their reset acts as a strobe.  step()
    takes the records of the four links at the top's pins in cycle t and
    whether cfg_epoch is high at the slices in cycle t + 1.  The top grants
    rpt_ready to one slice per cycle, round robin, from rpt_valid two cycles
    earlier; the intake queue is assumed never full.
    """

    def __init__(self, rows=constants.DEFAULT_ROWS, first_cycle=3):
        self.cycle = first_cycle
        self.slices = [SliceCycle(index, rows, start=first_cycle + 1) for index in range(constants.LINK_COUNT)]
        self.valid_history = deque([[False] * constants.LINK_COUNT] * 2, maxlen=2)
        self.last_granted = constants.LINK_COUNT - 1
        self.accepted = []

    def grant(self):
        earlier = self.valid_history[0]
        for offset in range(1, constants.LINK_COUNT + 1):
            candidate = (self.last_granted + offset) % constants.LINK_COUNT
            if earlier[candidate]:
                self.last_granted = candidate
                return candidate
        return None

    def step(self, links=((), (), (), ()), epoch=False, track_en=True, writes=()):
        granted = self.grant()
        valid_now = []
        for index, model in enumerate(self.slices):
            head = model.report_queue[0] if model.report_queue else None
            valid, _ = model.step(links[index], epoch=epoch, track_en=track_en, rpt_ready=granted == index,
                                  writes=writes)
            valid_now.append(valid)
            if valid and granted == index:
                self.accepted.append((model.cycle - 1, head))
        self.valid_history.append(valid_now)
        self.cycle += 1

    def run(self, cycles, strobes=()):
        for _ in range(cycles):
            self.step(epoch=self.cycle + 1 in strobes)

    def counters(self):
        return [model.counters() for model in self.slices]
