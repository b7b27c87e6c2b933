from collections import deque
from dataclasses import dataclass

from . import constants


def bloom_indexes(page):
    first = (page & 0x7FF) ^ ((page >> 22) & 0x7FF)
    second = ((page >> 11) & 0x7FF) ^ ((page >> 33) & 0x7F)
    return first, second


class BloomFilter:

    def __init__(self):
        self.bits = [False] * constants.BLOOM_BITS

    def hit(self, page):
        return all(self.bits[index] for index in bloom_indexes(page))

    def insert(self, page):
        for index in bloom_indexes(page):
            self.bits[index] = True

    def clear(self):
        self.bits = [False] * constants.BLOOM_BITS


class RecentList:

    def __init__(self, size=constants.RECENT_ENTRIES):
        self.pages = deque(maxlen=size)

    def push(self, page):
        self.pages.append(page)

    def __contains__(self, page):
        return page in self.pages

    def clear(self):
        self.pages.clear()


@dataclass(frozen=True)
class Candidate:
    time: int
    slice: int
    page: int

    @property
    def key(self):
        return (self.time << 2) | self.slice

    def pack(self):
        return (self.slice << 56) | (self.time << 40) | self.page


class CandidateHeap:
    """Min-heap on {time, slice}.

    Equal keys may leave the hardware in any order; pop() takes the oldest
    insert of the lowest key, and ties() tells which entries a bench must
    treat as interchangeable.
    """

    def __init__(self, size=constants.HEAP_ENTRIES):
        self.size = size
        self.entries = []
        self.serial = 0

    def __len__(self):
        return len(self.entries)

    def insert(self, candidate):
        if len(self.entries) >= self.size:
            return False
        self.entries.append((candidate.key, self.serial, candidate))
        self.serial += 1
        return True

    def peek(self):
        return min(self.entries)[2] if self.entries else None

    def pop(self):
        if not self.entries:
            return None
        entry = min(self.entries)
        self.entries.remove(entry)
        return entry[2]

    def ties(self, candidate):
        return [entry[2] for entry in self.entries if entry[0] == candidate.key]

    def order(self):
        return [entry[2] for entry in sorted(self.entries)]

    def clear(self):
        self.entries.clear()


class FreeFrameQueue:

    def __init__(self):
        self.frames = deque()
        self.refused = 0

    def __len__(self):
        return len(self.frames)

    def push_register(self, frame):
        if len(self.frames) >= constants.FREE_PUSH_LIMIT:
            self.refused += 1
            return False
        self.frames.append(frame & constants.PAGE_MASK)
        return True

    def push_abort(self, frame):
        if len(self.frames) >= constants.FREE_QUEUE_ENTRIES:
            raise OverflowError("free-frame queue overflow on an abort")
        self.frames.append(frame & constants.PAGE_MASK)

    def pop(self):
        return self.frames.popleft() if self.frames else None


@dataclass(frozen=True)
class Descriptor:
    page: int
    frame: int

    def pack(self):
        return (self.frame << 40) | self.page


class Top:
    """Report intake, candidate heap, free frames and launcher.

    intake() applies the discard checks at heap insertion in the order
    active, recently committed, Bloom filter; launch() pops the root and
    checks it again against the active pages and the recently committed
    list, counting a drop there in RPT_ACTIVE or RPT_RECENT as well.  The
    copy engine's busy slots and the launching page are the set `active`.
    """

    def __init__(self):
        self.bloom = BloomFilter()
        self.recent = RecentList()
        self.heap = CandidateHeap()
        self.free = FreeFrameQueue()
        self.launch_en = True
        self.active = set()
        self.accepted = 0
        self.discard_active = 0
        self.discard_recent = 0
        self.discard_bloom = 0
        self.heap_full = 0
        self.launches = 0
        self.launch_discards = 0
        self.epochs = 0

    def epoch(self):
        self.heap.clear()
        self.bloom.clear()
        self.epochs += 1

    def intake(self, report):
        self.accepted += 1
        if report.page in self.active:
            self.discard_active += 1
            return "active"
        if report.page in self.recent:
            self.discard_recent += 1
            return "recent"
        if self.bloom.hit(report.page):
            self.discard_bloom += 1
            return "bloom"
        if not self.heap.insert(Candidate(report.time, report.slice, report.page)):
            self.heap_full += 1
            return "heap_full"
        self.bloom.insert(report.page)
        return "inserted"

    def can_launch(self, free_slots):
        return self.launch_en and free_slots > 0 and len(self.heap) > 0 and len(self.free) > 0

    def launch(self, free_slots=1):
        while self.can_launch(free_slots):
            candidate = self.heap.pop()
            if candidate.page in self.active:
                self.discard_active += 1
                self.launch_discards += 1
                continue
            if candidate.page in self.recent:
                self.discard_recent += 1
                self.launch_discards += 1
                continue
            self.launches += 1
            self.active.add(candidate.page)
            return Descriptor(page=candidate.page, frame=self.free.pop())
        return None

    def commit(self, page):
        self.recent.push(page)

    def finish(self, page):
        self.active.discard(page)

    def abort(self, page, frame):
        self.active.discard(page)
        self.free.push_abort(frame)

    def counters(self):
        return {
            "RPT_ACCEPTED": self.accepted,
            "RPT_ACTIVE": self.discard_active,
            "RPT_RECENT": self.discard_recent,
            "RPT_BLOOM": self.discard_bloom,
            "HEAP_FULL": self.heap_full,
            "LAUNCHES": self.launches,
            "FREE_REFUSED": self.free.refused,
            "EPOCHS": self.epochs,
        }


def launch_order(reports, frames, slots=constants.COPY_SLOTS, recent=()):
    """Descriptors of one epoch when every report is in the heap before the first launch.

    reports are Report objects, frames the free-frame queue in order, slots
    the migrations the copy engine can start.  Returns the descriptors and,
    for each, the pages that share its key (any of which may come first).
    """
    top = Top()
    for page in recent:
        top.recent.push(page)
    for frame in frames:
        top.free.push_register(frame)
    for report in reports:
        top.intake(report)
    descriptors = []
    tie_groups = []
    while len(descriptors) < slots:
        head = top.heap.peek()
        if head is None:
            break
        group = [head.page] + [other.page for other in top.heap.ties(head) if other.page != head.page]
        descriptor = top.launch()
        if descriptor is None:
            break
        descriptors.append(descriptor)
        tie_groups.append(group)
    return descriptors, tie_groups
