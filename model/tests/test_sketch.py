import pytest

from hpm_model import Record, Sketch, Slice, pack_link, report_time, row_index, run_epochs, split_index, unpack_link
from hpm_model.constants import COUNTER_MAX, FILTER_ENTRIES


def xor_fold(page):
    index = 0
    for shift in range(0, 40, 11):
        index ^= (page >> shift) & 0x7FF
    return index


def test_pages_0x000_and_0x801_separate():
    # the plain fold put both pages on index 0 of every row
    assert xor_fold(0x000) == xor_fold(0x801) == 0
    assert [row_index(row, 0x000) for row in range(5)] == [0, 0, 0, 0, 0]
    assert [row_index(row, 0x801) for row in range(5)] == [0x658, 0x016, 0x755, 0x08C, 0x139]
    assert split_index(0x658) == (6, 0x16, 0)

    sketch = Sketch()
    for _ in range(300):
        sketch.add(0x000)
        sketch.add(0x801)
    assert sketch.estimate(0x000) == 300
    assert sketch.estimate(0x801) == 300


def test_row_index_bit_by_hand():
    # row 0 bit j of page 0x801 is mask bit 0 xor mask bit 11
    from hpm_model.constants import HASH_MASKS
    expected = 0
    for bit, mask in enumerate(HASH_MASKS[0]):
        expected |= ((mask & 1) ^ (mask >> 11 & 1)) << bit
    assert row_index(0, 0x801) == expected


def test_seed_moves_index():
    assert row_index(1, 0x801, seed=0x801) == 0
    assert row_index(1, 0, seed=0x801) == row_index(1, 0x801)


@pytest.mark.parametrize("rows", [2, 3, 4, 5])
def test_depths(rows):
    sketch = Sketch(rows)
    assert len(sketch.indexes(0x12345)) == rows
    assert sketch.add(0x12345, 3) == 3


@pytest.mark.parametrize("rows", [1, 6])
def test_depth_out_of_range(rows):
    with pytest.raises(ValueError):
        Sketch(rows)


def test_halving_across_epoch():
    page = 0xABCDE
    model, reports = run_epochs([[page] * 300, [page] * 106])
    assert [report.page for report in reports[0]] == [page]
    # 300 halves to 150, so the 106th access of the next epoch reaches 256
    assert model.sketch.estimate(page) == 256
    assert len(reports[1]) == 1

    model, reports = run_epochs([[page] * 300, [page] * 105])
    assert reports[1] == []
    assert model.sketch.estimate(page) == 255


def test_halving_is_floor_per_counter():
    sketch = Sketch()
    sketch.add(0x5, 7)
    sketch.halve()
    assert sketch.estimate(0x5) == 3
    sketch.halve()
    sketch.halve()
    assert sketch.estimate(0x5) == 0


def test_saturation_through_halving_and_plus_four():
    slice_model = Slice(threshold=0xFFFF)
    page = 0x77
    for _ in range(COUNTER_MAX // 4):
        slice_model.update(page, amount=4)
    assert slice_model.sketch.estimate(page) == 0xFFFC
    slice_model.update(page, amount=4)
    assert slice_model.sketch.estimate(page) == COUNTER_MAX
    slice_model.update(page, amount=4)
    assert slice_model.sketch.estimate(page) == COUNTER_MAX
    slice_model.epoch()
    assert slice_model.sketch.estimate(page) == 0x7FFF
    slice_model.update(page, amount=4)
    assert slice_model.sketch.estimate(page) == 0x8003
    slice_model.epoch()
    assert slice_model.sketch.estimate(page) == 0x4001


def test_report_once_per_epoch_and_time():
    slice_model = Slice(index=2, threshold=4, shift=3)
    reports = [slice_model.update(0x99, epoch_count=count) for count in range(10)]
    found = [report for report in reports if report]
    assert len(found) == 1
    assert found[0].time == 3 >> 3 and found[0].slice == 2
    assert report_time(0x7FFFF, 0) == 0xFFFF
    assert report_time(0x7FFFF, 3) == 0xFFFF
    assert report_time(0x7FFF8, 4) == 0x7FFF


def test_filter_full_counts_misses():
    slice_model = Slice(threshold=1)
    for page in range(FILTER_ENTRIES + 2):
        slice_model.update(0x1000 + page)
    assert len(slice_model.accepted) == FILTER_ENTRIES
    assert slice_model.filter_full == 2
    slice_model.epoch()
    assert slice_model.update(0x1000 + FILTER_ENTRIES) is not None


def test_report_waits_in_queue():
    slice_model = Slice(threshold=1, auto_accept=False)
    assert slice_model.update(0x10) is not None
    assert slice_model.update(0x10) is None
    for page in (0x11, 0x12, 0x13):
        slice_model.update(page)
    assert slice_model.update(0x14) is None
    assert slice_model.queue_full == 1
    slice_model.accept()
    assert slice_model.update(0x14) is not None


def test_untracked_and_idle_records():
    slice_model = Slice()
    slice_model.track_en = False
    slice_model.record(Record(page=1))
    slice_model.track_en = True
    slice_model.record(Record(page=1, valid=False))
    slice_model.record(Record(page=1, write=True, line=5))
    assert slice_model.counted == 1


def test_record_packing():
    lane_a = Record(page=0x123456789A, line=63, write=True)
    lane_b = Record(page=0xFFFFFFFFFF, line=0)
    value = pack_link(lane_a, lane_b)
    assert value >> 95 == 1 and (value >> 46) & 3 == 3
    assert unpack_link(value) == (lane_a, lane_b)


def test_byte_tables_match_mask_parity():
    import random
    from hpm_model.sketch import row_index_slow
    generator = random.Random(5)
    for _ in range(2000):
        page = generator.getrandbits(40)
        seed = generator.getrandbits(40)
        row = generator.randrange(5)
        assert row_index(row, page, seed) == row_index_slow(row, page, seed)
