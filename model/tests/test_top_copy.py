from hpm_model import (CopyTiming, DirtyTracker, FarMemory, NearMemory, Report, Top, bloom_indexes, check_commit,
                       launch_order, records_per_cycle, simulate_migration, workload_passes)
from hpm_model.copy import ALL_LINES, lines_of
from hpm_model.top import CandidateHeap, Candidate, FreeFrameQueue


def test_bloom_false_positive():
    first, second, third = 0x1, 5 << 11, 0x1 | 5 << 11
    assert bloom_indexes(first) == (1, 0)
    assert bloom_indexes(second) == (0, 5)
    assert bloom_indexes(third) == (1, 5)

    top = Top()
    assert top.intake(Report(first, 10, 0)) == "inserted"
    assert top.intake(Report(second, 11, 1)) == "inserted"
    # never inserted, but both of its bits are set
    assert top.intake(Report(third, 12, 2)) == "bloom"
    assert top.discard_bloom == 1 and len(top.heap) == 2


def test_bloom_aliases_and_clears():
    # page bit 22 folds onto bit 0 of the first index
    assert bloom_indexes(0x1) == bloom_indexes(1 << 22)
    top = Top()
    top.intake(Report(0x1, 0, 0))
    assert top.intake(Report(1 << 22, 0, 1)) == "bloom"
    top.epoch()
    assert top.intake(Report(1 << 22, 0, 1)) == "inserted"


def test_heap_order():
    heap = CandidateHeap()
    for time, slice_index, page in [(5, 2, 0xA), (5, 1, 0xB), (3, 3, 0xC), (7, 0, 0xD), (5, 1, 0xE)]:
        heap.insert(Candidate(time, slice_index, page))
    first = heap.pop()
    assert first.page == 0xC
    second = heap.peek()
    assert {second.page} | {tie.page for tie in heap.ties(second)} == {0xB, 0xE}
    pages = [heap.pop().page for _ in range(4)]
    assert set(pages[:2]) == {0xB, 0xE} and pages[2:] == [0xA, 0xD]
    assert heap.pop() is None


def test_heap_full_and_epoch():
    top = Top()
    top.heap.size = 2
    for page in range(3):
        top.intake(Report(0x100 + page, page, 0))
    assert top.heap_full == 1
    top.epoch()
    assert len(top.heap) == 0 and top.epochs == 1


def test_launch_order_with_frames():
    reports = [Report(0x10, 9, 0), Report(0x11, 2, 3), Report(0x12, 2, 1), Report(0x13, 4, 2)]
    descriptors, ties = launch_order(reports, frames=[0x900, 0x901, 0x902])
    assert [(d.page, d.frame) for d in descriptors] == [(0x12, 0x900), (0x11, 0x901), (0x13, 0x902)]
    assert ties == [[0x12], [0x11], [0x13]]


def test_intake_discards():
    top = Top()
    top.active.add(0x20)
    top.commit(0x21)
    assert top.intake(Report(0x20, 0, 0)) == "active"
    assert top.intake(Report(0x21, 0, 0)) == "recent"
    for page in range(16):
        top.commit(0x300 + page)
    assert top.intake(Report(0x21, 0, 0)) == "inserted"


def test_launch_rechecks_recent():
    top = Top()
    top.free.push_register(0x700)
    top.intake(Report(0x30, 0, 0))
    top.commit(0x30)
    assert top.launch() is None
    assert top.launch_discards == 1 and top.discard_recent == 1 and len(top.free) == 1


def test_free_queue_limit():
    queue = FreeFrameQueue()
    for frame in range(250):
        queue.push_register(frame)
    assert len(queue) == 248 and queue.refused == 2
    for frame in range(8):
        queue.push_abort(0x800 + frame)
    assert len(queue) == 256


def test_dirty_offsets_around_presentation():
    # read of line 3 first presented in cycle 100, records at the top pins
    for offset in range(-8, 9):
        tracker = DirtyTracker()
        tracker.present(3, 100)
        tracker.record(3, 100 + offset)
        expected = offset >= -5
        assert bool(tracker.dirty(200)) == expected, offset


def test_set_wins_over_clear():
    tracker = DirtyTracker()
    tracker.present(7, 10)
    tracker.record(7, 50)
    tracker.present(7, 55)
    assert tracker.dirty(60) == 1 << 7
    tracker = DirtyTracker()
    tracker.present(7, 10)
    tracker.record(7, 50)
    tracker.present(7, 56)
    assert tracker.dirty(60) == 0


def test_commit_copies_far_at_every_offset():
    timing = CopyTiming()
    clean = simulate_migration(0x4242, 0x99, start=0, timing=timing)
    assert clean.committed and len(clean.passes) == 1
    last_write = clean.passes[0].last_write
    for offset in range(-2, 9):
        for line in (0, 31, 63):
            records = [(last_write + offset, line)]
            result = simulate_migration(0x4242, 0x99, start=0, records=records, timing=timing)
            assert result.committed
            far = FarMemory()
            far.write(0x4242, line, last_write + offset)
            near = NearMemory()
            for near_line, version in result.near_versions.items():
                near.write(0x99, near_line, version)
            assert check_commit(0x4242, 0x99, result.commit_cycle, far, near) == []


def test_recopy_pass_and_pass_limit():
    timing = CopyTiming()
    result = simulate_migration(0x50, 0x60, start=0, records=[(30, 5)], timing=timing)
    assert [p.lines for p in result.passes][1:] == [[5]]
    assert result.committed and result.near_versions[5] == 1

    records = [(cycle, 9) for cycle in range(0, 2000)]
    result = simulate_migration(0x50, 0x60, start=0, records=records, timing=timing, pass_limit=3)
    assert result.outcome == "pass_limit" and len(result.passes) == 3
    result = simulate_migration(0x50, 0x60, start=0, records=records, timing=timing, pass_limit=0)
    assert result.outcome == "pass_limit" and len(result.passes) == 1


def test_poison_aborts():
    # line 10 presented in 13, its poisoned return in 33 (latency 20)
    from hpm_model.copy import CopyEngine
    engine = CopyEngine()
    engine.poison_return(0x50, 10)
    engine.launch(0x50, 0x60, 0)
    engine.drain()
    result = engine.results[0]
    assert result.outcome == "poison" and not result.committed and result.commit_cycle is None
    assert [cycle for cycle, _ in result.reads] == list(range(3, 36))
    assert sorted(result.near_versions) == list(range(10)) + [11]
    assert engine.freed == [(35 + 20 + 4, 0x60)] and result.free_cycle == 59
    assert engine.counters() == [0, 0, 1, 0]
    assert lines_of(ALL_LINES) == list(range(64))


def test_commit_port_lowest_slot_first():
    from hpm_model.copy import CopyEngine
    engine = CopyEngine(ack_delay=3)
    engine.launch(0x70, 0x80, 0)
    engine.launch(0x71, 0x81, 1)
    engine.drain()
    first, second = engine.results
    # interleaved reads, slot 1 ends its pass one cycle after slot 0
    assert first.passes[0].last_write + 1 == second.passes[0].last_write
    assert first.commit_cycle == first.passes[0].last_write + 4
    ack = first.commit_cycle + 3
    # request low and slot free in ack + 2, ack low in ack + 3, next request from ack + 5
    assert second.commit_cycle == ack + 5
    assert engine.counters() == [2, 0, 0, 0]


def test_throughput_figure():
    assert records_per_cycle([2000] * 4, 1000) == 8.0
    # 600 drops in 7,200 records must not pass
    passed, figure = workload_passes([1650] * 4, [600, 0, 0, 0], 900)
    assert not passed and figure < 8.0
    assert workload_passes([1800] * 4, [0] * 8, 900) == (True, 8.0)


def test_strobe_cycles():
    from hpm_model.timing import strobe_cycles, counter_includes
    assert strobe_cycles(200000) == [65539, 131075, 196611]
    assert strobe_cycles(5000, 1500, restart=100) == [1606, 3106, 4606]
    assert strobe_cycles(3000, 10) == list(range(1027, 3000, 1024))
    assert counter_includes(20, 17) and not counter_includes(21, 17)


def test_record_epoch_and_time_at_top_pins():
    from hpm_model.timing import epoch_index, record_time, strobe_cycles
    strobes = strobe_cycles(200000)
    assert epoch_index(65537, strobes) == 0
    assert epoch_index(65538, strobes) == 1
    assert record_time(3, strobes) == 1
    assert record_time(65538, strobes) == 0
    assert record_time(65538 + 100, strobes, shift=2) == 25
    assert record_time(65537, strobes) == 65535


def test_record_against_commit():
    clean = simulate_migration(0x50, 0x60, start=0)
    last_write = clean.passes[0].last_write
    assert clean.commit_cycle == last_write + 4 == 74 + 20
    for offset in range(-6, 9):
        record = last_write + offset
        result = simulate_migration(0x50, 0x60, start=0, records=[(record, 2)])
        assert result.committed
        if offset <= -2:
            assert [p.lines for p in result.passes][1:] == [[2]], offset
        else:
            assert len(result.passes) == 1 and result.commit_cycle == last_write + 4, offset
    # found at the pass end test, in the wait for the port, or at the grant
    decided = {}
    for offset in (-4, -3, -2):
        result = simulate_migration(0x50, 0x60, start=0, records=[(last_write + offset, 2)])
        decided[offset] = (result.passes[0].grant, result.passes[1].first_read - last_write)
    assert decided == {-4: (None, 3), -3: (None, 4), -2: (last_write + 3, 5)}


def test_engine_matches_single_migration():
    from hpm_model.copy import CopyEngine
    cases = [([(30, 5)], 4, set()), ([(cycle, 9) for cycle in range(2000)], 3, set()), ([], 4, {(1, 10)})]
    for records, limit, poison in cases:
        engine = CopyEngine(pass_limit=limit)
        for cycle, line in records:
            engine.write_record(0x50, line, cycle)
        for number, line in poison:
            engine.poison_return(0x50, line, number)
        engine.launch(0x50, 0x60, 0)
        engine.drain()
        alone = simulate_migration(0x50, 0x60, 0, records=records, pass_limit=limit, poison=poison)
        result = engine.results[0]
        assert result.outcome == alone.outcome and result.commit_cycle == alone.commit_cycle
        assert result.reads == alone.reads
        assert [(p.lines, p.first_read, p.last_write, p.test, p.grant) for p in result.passes] == \
               [(p.lines, p.first_read, p.last_write, p.test, p.grant) for p in alone.passes]


def test_engine_eight_slots_commit_current_data():
    import random
    from hpm_model.copy import CopyEngine
    generator = random.Random(9)
    engine = CopyEngine()
    pages = [0x1000 + 7 * slot for slot in range(8)]
    for _ in range(100):
        engine.write_record(generator.choice(pages), generator.randrange(64), generator.randrange(0, 900))
    for slot, page in enumerate(pages):
        engine.launch(page, 0x800 + slot, 3 * slot)
    engine.drain()
    outcomes = [result.outcome for result in engine.results]
    assert outcomes.count("commit") >= 4
    for result in engine.results:
        reads = [cycle for cycle, _ in result.reads]
        assert len(reads) == len(set(reads))
        if result.committed:
            assert check_commit(result.page, result.frame, result.commit_cycle, engine.far, engine.near) == []
        else:
            assert result.outcome == "pass_limit" and len(result.passes) == 4
    issue_cycles = [cycle for result in engine.results for cycle, _ in result.reads]
    assert len(issue_cycles) == len(set(issue_cycles))
    assert len({cycle for cycle, _, _ in engine.commits}) == len(engine.commits)


def test_engine_with_random_link_latency():
    import random
    from hpm_model.copy import CopyEngine
    generator = random.Random(21)
    latencies = {}

    def latency(page, line, cycle):
        latencies[(page, line, cycle)] = generator.randrange(30, 61)
        return latencies[(page, line, cycle)]

    engine = CopyEngine(latency=latency)
    pages = [0x2000 + slot for slot in range(8)]
    for _ in range(40):
        engine.write_record(generator.choice(pages), generator.randrange(64), generator.randrange(0, 600))
    for slot, page in enumerate(pages):
        engine.launch(page, 0x900 + slot, 2 * slot)
    engine.run(400)
    window = [cycle for result in engine.results for cycle, _ in result.reads if 100 <= cycle < 400]
    assert len(window) == 300
    engine.drain()
    for result in engine.results:
        if result.committed:
            assert check_commit(result.page, result.frame, result.commit_cycle, engine.far, engine.near) == []
    assert engine.counters()[0] >= 6
