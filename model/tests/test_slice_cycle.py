import random

import pytest

from hpm_model import Record, Slice
from hpm_model.constants import FILTER_ENTRIES
from hpm_model.sketch import row_index
from hpm_model.slice_cycle import SliceCycle


def pages_in_bank(count, row=0, bank=0, seed=11):
    generator = random.Random(seed)
    found = []
    while len(found) < count:
        page = generator.getrandbits(40)
        if row_index(row, page) >> 8 == bank and page not in found:
            found.append(page)
    return found


def report_cycles(model, cycles, rpt_ready=True):
    seen = []
    for _ in range(cycles):
        cycle = model.cycle
        valid, data = model.step(rpt_ready=rpt_ready)
        if valid:
            seen.append((cycle, data))
    return seen


def test_report_latency_and_time():
    model = SliceCycle(start=0)
    model.step(writes=[(8, 1)])
    model.run(8)
    model.step([Record(0x1234)])
    # the record is at the pins in cycle 9, reset acts as a strobe at cycle -1
    seen = report_cycles(model, 12)
    assert seen[0][0] == 9 + 8
    assert seen[0][1] == (10 << 40) | 0x1234


def test_strobe_boundary_at_pins():
    for offset, expected in ((-1, 5), (0, 6)):
        model = SliceCycle(start=0)
        for _ in range(10):
            model.step([Record(0x55)])
        model.run(100 + offset - model.cycle)
        model.step([Record(0x55)], epoch=offset == 0)
        if offset == -1:
            model.step(epoch=True)
        model.run(10)
        assert model.sketch.estimate(0x55) == expected, offset


def test_time_counts_from_strobe_pin_cycle():
    model = SliceCycle(start=0)
    model.step(writes=[(8, 1), (9, 2)])
    model.run(1199)
    model.step(epoch=True)
    model.run(25 - 1)
    model.step([Record(0x77)])
    seen = report_cycles(model, 12)
    assert seen[0][1] >> 40 == 25 >> 2


def test_conflict_queue_fills_and_drops():
    pages = pages_in_bank(100)
    model = SliceCycle(start=0)
    cycles = 40
    for number in range(cycles):
        model.step([Record(pages[2 * number]), Record(pages[2 * number + 1])])
    model.run(40)
    # one group per cycle, the queue fills to 15 at the start of a cycle, then one drop per cycle
    assert model.drop_conflict == cycles - 15
    assert model.counted == cycles + 15
    assert not model.queue


def test_new_record_merges_into_entry():
    pages = pages_in_bank(4)
    model = SliceCycle(start=0)
    model.step([Record(pages[0]), Record(pages[1])])
    model.step([Record(pages[1]), Record(pages[2])])
    model.run(10)
    # page 1 issues from its entry in cycle 3 and takes its new record in the same
    # cycle, so the entry moves behind the new entry of page 2's lane and issues again
    assert model.groups == [(2, pages[0], 1), (3, pages[1], 1), (4, pages[1], 1), (5, pages[2], 1)]
    assert model.counted == 4 and model.drop_conflict == 0


def test_same_page_both_lanes_is_one_group():
    model = SliceCycle(start=0)
    model.step([Record(0x99), Record(0x99, line=4)])
    model.run(4)
    assert model.groups == [(2, 0x99, 2)]


def test_hot_page_every_cycle_is_blocked_but_never_dropped():
    model = SliceCycle(start=0)
    cycles = 1500
    for number in range(cycles):
        model.step([Record(0xBEEF), Record(0xBEEF)], epoch=number == 200)
    model.run(20)
    assert model.counted == 2 * cycles
    assert model.drop_conflict == 0 and model.drop_blocked == 0
    assert any(amount == 4 for _, _, amount in model.groups)
    # strobe at 200, count 0 in 202, first blocked cycle at count 513
    issued = {cycle: amount for cycle, _, amount in model.groups}
    assert issued[202 + 512] == 2 and 202 + 513 not in issued
    assert issued[202 + 514] == 2 and issued[202 + 516] == 4
    assert 202 + 515 not in issued


def test_report_queue_full_and_suppression():
    model = SliceCycle(start=0)
    model.step(writes=[(8, 1)])
    model.run(3)
    for page in range(0x10, 0x16):
        model.step([Record(page)], rpt_ready=False)
    model.step([Record(0x10)], rpt_ready=False)
    model.run(12, rpt_ready=False)
    assert len(model.report_queue) == 4
    assert model.queue_full == 2
    assert model.filter_full == 0
    seen = report_cycles(model, 10)
    assert [data & 0xFF for _, data in seen] == [0x10, 0x11, 0x12, 0x13]
    model.step([Record(0x14)])
    model.run(10)
    assert model.reports[-1][1].page == 0x14


def test_filter_full():
    model = SliceCycle(start=0)
    model.step(writes=[(8, 1)])
    model.run(3)
    for page in range(FILTER_ENTRIES + 3):
        model.step([Record(0x100 + page)])
        model.run(2)
    model.run(20)
    assert len(model.reports) == FILTER_ENTRIES
    assert model.filter_full == 3


@pytest.mark.parametrize("rows", [2, 3, 4, 5])
def test_matches_transaction_model_away_from_strobes(rows):
    generator = random.Random(7 + rows)
    hot = [generator.getrandbits(40) for _ in range(40)]
    cycle_model = SliceCycle(rows=rows, start=0)
    cycle_model.step(writes=[(8, 300)])
    reference = Slice(rows=rows, threshold=300)
    strobes = {3000, 6000}
    for cycle in range(1, 9000):
        near = any(-8 <= cycle - strobe <= 8 for strobe in strobes)
        records = [] if near else [Record(generator.choice(hot)), Record(generator.getrandbits(40))]
        if cycle in strobes:
            reference.epoch()
        if len(records) == 2 and records[0].page == records[1].page:
            reference.update(records[0].page, amount=2)
        else:
            for record in records:
                reference.update(record.page)
        cycle_model.step(records, epoch=cycle in strobes)
    cycle_model.run(20)
    assert cycle_model.sketch.counters == reference.sketch.counters
    assert cycle_model.counted == reference.counted
    assert [report.page for _, report in cycle_model.reports] == [report.page for report in reference.accepted]


def test_tracker_times_agree_with_pin_rule():
    from hpm_model.slice_cycle import Tracker
    from hpm_model.timing import record_time
    strobes = [1503]
    tracker = Tracker()
    tracker.step(writes=[(8, 1)])
    sent = {1501: 0xA1, 1502: 0xA2, 1601: 0xA3}
    while tracker.cycle < 1700:
        cycle = tracker.cycle
        links = [[Record(sent[cycle])] if cycle in sent else [], [], [], []]
        tracker.step(links, epoch=cycle + 1 in strobes)
    times = {report.page: report.time for _, report in tracker.accepted}
    assert times == {page: record_time(cycle, strobes) for cycle, page in sent.items()}
    assert times == {0xA1: 1499, 0xA2: 0, 0xA3: 99}


def test_one_counter_across_strobe_in_consecutive_cycles():
    model = SliceCycle(start=0)
    for _ in range(10):
        model.step([Record(0x3C)])
    model.run(1200 - 1 - model.cycle)
    model.step([Record(0x3C)])
    model.step([Record(0x3C)], epoch=True)
    model.step([Record(0x3C)])
    model.run(10)
    assert model.sketch.estimate(0x3C) == (10 + 1) // 2 + 2


def test_forty_crossing_pages_give_32_reports_and_8_misses():
    model = SliceCycle(start=0)
    model.step(writes=[(8, 1)])
    for page in range(40):
        model.step([Record(0x500 + page)])
    model.run(40)
    assert len(model.reports) == 32 and model.filter_full == 8


def test_register_write_latencies():
    model = SliceCycle(start=0)
    model.run(10)
    model.step([Record(0x42)], writes=[(0, 0x801)])
    model.step([Record(0x42)])
    model.run(10)
    assert model.sketch.seeds[0] == 0x801
    # the record in the write's own cycle still uses seed 0, the next one the new seed
    assert model.sketch.counters[0][row_index(0, 0x42)] == 1
    assert model.sketch.counters[0][row_index(0, 0x42, 0x801)] == 1

    # groups issued from w - 2 on, so records at the pins from w - 4 on, use the new threshold
    model = SliceCycle(start=0)
    model.run(5)
    model.step([Record(0x61)])
    model.step([Record(0x62)])
    model.run(3)
    assert model.cycle == 10
    model.step(writes=[(8, 1)])
    model.run(12)
    assert [report.page for _, report in model.reports] == [0x62]


def test_entry_that_issues_and_merges_moves_behind():
    pages = pages_in_bank(5)
    model = SliceCycle(start=0)
    model.step([Record(pages[0]), Record(pages[1])])
    model.step([Record(pages[2]), Record(pages[3])])
    model.step([Record(pages[2]), Record(pages[4])])
    model.run(10)
    order = [pages.index(page) for _, page, _ in model.groups]
    assert order == [0, 1, 2, 3, 2, 4]
