from collections import deque
from dataclasses import dataclass

from . import constants


def parity(value):
    return bin(value).count("1") & 1


def row_index_slow(row, page, seed=0):
    key = (page ^ seed) & constants.PAGE_MASK
    index = 0
    for bit, mask in enumerate(constants.HASH_MASKS[row]):
        index |= parity(key & mask) << bit
    return index


# the hash is linear, so the index is the xor of one table entry per page byte
BYTE_TABLES = [[[row_index_slow(row, value << (8 * position)) for value in range(256)] for position in range(5)]
               for row in range(constants.MAX_ROWS)]


def row_index(row, page, seed=0):
    key = (page ^ seed) & constants.PAGE_MASK
    tables = BYTE_TABLES[row]
    return (tables[0][key & 0xFF] ^ tables[1][key >> 8 & 0xFF] ^ tables[2][key >> 16 & 0xFF]
            ^ tables[3][key >> 24 & 0xFF] ^ tables[4][key >> 32 & 0xFF])


def split_index(index):
    return (index >> 8) & 0x7, (index >> 2) & 0x3F, index & 0x3


def report_time(epoch_count, shift):
    return min(constants.TIME_MAX, epoch_count >> shift)


def saturating_add(value, amount):
    return min(constants.COUNTER_MAX, value + amount)


@dataclass(frozen=True)
class Report:
    page: int
    time: int
    slice: int = 0

    def pack(self):
        return (self.time << 40) | self.page

    @classmethod
    def unpack(cls, value, slice_index=0):
        return cls(page=value & constants.PAGE_MASK, time=(value >> 40) & 0xFFFF, slice=slice_index)


class Sketch:

    def __init__(self, rows=constants.DEFAULT_ROWS, seeds=None):
        if not constants.MIN_ROWS <= rows <= constants.MAX_ROWS:
            raise ValueError(f"sketch depth {rows} outside {constants.MIN_ROWS}..{constants.MAX_ROWS}")
        self.rows = rows
        self.seeds = list(seeds) if seeds is not None else list(constants.SEED_RESET[:rows])
        self.counters = [[0] * constants.COUNTERS_PER_ROW for _ in range(rows)]

    def indexes(self, page):
        return [row_index(row, page, self.seeds[row]) for row in range(self.rows)]

    def banks(self, page):
        return [index >> 8 for index in self.indexes(page)]

    def estimate(self, page):
        return min(self.counters[row][index] for row, index in enumerate(self.indexes(page)))

    def add(self, page, amount=1):
        return self.add_at(self.indexes(page), amount)

    def add_at(self, indexes, amount=1):
        new_values = []
        for row, index in enumerate(indexes):
            value = saturating_add(self.counters[row][index], amount)
            self.counters[row][index] = value
            new_values.append(value)
        return min(new_values)

    def halve(self):
        for row in self.counters:
            for index, value in enumerate(row):
                row[index] = value >> 1

    def word(self, row, bank, word):
        base = (bank << 8) | (word << 2)
        return sum(self.counters[row][base + counter] << (16 * counter) for counter in range(4))

    def nonzero(self):
        return {(row, index): value for row, values in enumerate(self.counters)
                for index, value in enumerate(values) if value}


class Slice:
    """One sketch slice at transaction level.

    update() takes one update group (a page and its increment) in the epoch of
    its issue, with the epoch cycle count that its report would carry.  With
    auto_accept the top takes every report at once, so the report queue never
    holds anything when the next group arrives.
    """

    def __init__(self, index=0, rows=constants.DEFAULT_ROWS, seeds=None, threshold=constants.THRESHOLD_RESET,
                 shift=constants.TIME_SHIFT_RESET, auto_accept=True):
        self.index = index
        self.sketch = Sketch(rows, seeds)
        self.threshold = threshold
        self.shift = shift
        self.track_en = True
        self.auto_accept = auto_accept
        self.filter = []
        self.queue = deque()
        self.accepted = []
        self.counted = 0
        self.drop_conflict = 0
        self.drop_blocked = 0
        self.filter_full = 0
        self.queue_full = 0

    @property
    def rows(self):
        return self.sketch.rows

    def write_register(self, number, value):
        if number < self.rows:
            self.sketch.seeds[number] = value & constants.PAGE_MASK
        elif number == constants.SLICE_THRESHOLD:
            self.threshold = value & 0xFFFF
        elif number == constants.SLICE_SHIFT:
            self.shift = value & 0xF

    def read_register(self, number):
        if number < self.rows:
            return self.sketch.seeds[number]
        values = {
            constants.SLICE_THRESHOLD: self.threshold,
            constants.SLICE_SHIFT: self.shift,
            constants.SLICE_COUNTED: self.counted,
            constants.SLICE_DROP_CONFLICT: self.drop_conflict,
            constants.SLICE_DROP_BLOCKED: self.drop_blocked,
            constants.SLICE_FILTER_FULL: self.filter_full,
            constants.SLICE_QUEUE_FULL: self.queue_full,
        }
        return values.get(number, 0) & 0xFFFFFFFF

    def counters(self):
        return [self.counted, self.drop_conflict, self.drop_blocked, self.filter_full, self.queue_full]

    def epoch(self):
        self.sketch.halve()
        self.filter.clear()

    def waiting(self, page):
        return page in self.filter or any(report.page == page for report in self.queue)

    def update(self, page, epoch_count=0, amount=1):
        self.counted += amount
        estimate = self.sketch.add(page, amount)
        if estimate < self.threshold or self.waiting(page):
            return None
        if len(self.filter) + len(self.queue) >= constants.FILTER_ENTRIES:
            self.filter_full += 1
            return None
        if len(self.queue) >= constants.REPORT_QUEUE_ENTRIES:
            self.queue_full += 1
            return None
        report = Report(page=page, time=report_time(epoch_count, self.shift), slice=self.index)
        self.queue.append(report)
        if self.auto_accept:
            self.accept()
        return report

    def record(self, record, epoch_count=0):
        if not record.valid or not self.track_en:
            return None
        return self.update(record.page, epoch_count)

    def accept(self):
        report = self.queue.popleft()
        self.filter.append(report.page)
        self.accepted.append(report)
        return report


def run_epochs(epochs, rows=constants.DEFAULT_ROWS, seeds=None, threshold=constants.THRESHOLD_RESET,
               shift=constants.TIME_SHIFT_RESET, slice_index=0):
    """Counts records grouped by epoch in one slice, with an always-ready top.

    epochs is a list with one list per epoch; an item is a page, or a pair
    (page, epoch_count) when report times matter.  An epoch strobe falls
    between consecutive lists.  Returns the slice and the reports of each
    epoch.
    """
    model = Slice(slice_index, rows, seeds, threshold, shift)
    reports = []
    for number, items in enumerate(epochs):
        if number:
            model.epoch()
        found = []
        for item in items:
            page, count = item if isinstance(item, tuple) else (item, 0)
            report = model.update(page, count)
            if report:
                found.append(report)
        reports.append(found)
    return model, reports
