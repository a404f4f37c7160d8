"""Reference model tests."""

import random
from dataclasses import replace
from fractions import Fraction
from math import floor

import pytest

import dpp_model as dm
from dpp_model import Calibration, CountedEvent, EpochSchedule, PeakEvent

FLAT_THRESHOLDS = (1, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF)

# With b = 0, k1 = k2 = 1 and even samples the pole section passes u through, so y[n] = x[n].
FOLLOWER = Calibration(b=0, k1=1, k2=1, enable=True, trigger=50, thresholds=FLAT_THRESHOLDS)


def raw_from_patterns(patterns, pixel_count, length):
    """Build raw ADC words from {pixel: {sample: x}}, with x = 0 everywhere else."""
    samples = []
    for sample in range(length):
        samples.append([dm.signed_to_offset(patterns.get(pixel, {}).get(sample, 0)) for pixel in range(pixel_count)])
    return samples


def schedule_of(calibration, pixels_per_row=4):
    pixel_count = dm.ROWS * pixels_per_row
    return EpochSchedule([(0, [calibration] * pixel_count)], pixel_count)


def counted(events):
    return [(event.sample, event.pixel, event.energy, event.bin) for event in events]


# Offset binary

@pytest.mark.parametrize("raw, x", [(0, -2048), (1, -2047), (2047, -1), (2048, 0), (4095, 2047)])
def test_offset_binary(raw, x):
    assert dm.offset_to_signed(raw) == x
    assert dm.signed_to_offset(x) == raw


def test_offset_binary_range():
    with pytest.raises(ValueError):
        dm.offset_to_signed(4096)
    with pytest.raises(ValueError):
        dm.signed_to_offset(2048)


# Zero-cancelling stage

@pytest.mark.parametrize("b, x_previous, x, expected", [
    (512, 1, 0, 0),
    (512, -1, 0, 1),
    (512, 3, 10, 9),
    (512, -3, -10, -8),
    (256, 2, 0, 0),
    (256, -2, 0, 1),
    (768, 2, 5, 4),
    (768, -2, -5, -3),
    (1, 512, 7, 7),
    (1, -512, -7, -6),
])
def test_zero_cancel_exact_halves(b, x_previous, x, expected):
    assert dm.zero_cancel(x, x_previous, b) == expected


@pytest.mark.parametrize("b, x_previous, x, expected", [
    (0, 2047, 100, 100),
    (1023, 2047, -2048, -4093),
    (1023, -2048, 2047, 4093),
    (100, 1000, 0, -98),
    (100, -1000, 0, 98),
])
def test_zero_cancel_other_values(b, x_previous, x, expected):
    assert dm.zero_cancel(x, x_previous, b) == expected


def test_zero_cancel_starts_from_zero_history():
    assert dm.channel_response([100, 0], b=512, k1=1, k2=1) == [100, -50]


# Pole section

SHIFT_TABLE_NEGATIVE = [33, -524255, -786399, -917471, -983007, -1015775, -1032159, -1040351, -1044447,
                        -1046495, -1047519, -1048031, -1048287, -1048415, -1048479, -1048511]
SHIFT_TABLE_POSITIVE = [-32, 524257, 786401, 917473, 983009, 1015777, 1032161, 1040353, 1044449,
                        1046497, 1047521, 1048033, 1048289, 1048417, 1048481, 1048513]


@pytest.mark.parametrize("shift", range(16))
def test_pole_every_k1(shift):
    assert dm.pole_step(-1048577, 0, shift, 15) == SHIFT_TABLE_NEGATIVE[shift]
    assert dm.pole_step(1048577, 0, shift, 15) == SHIFT_TABLE_POSITIVE[shift]


@pytest.mark.parametrize("shift", range(16))
def test_pole_every_k2(shift):
    assert dm.pole_step(-1048577, 0, 15, shift) == SHIFT_TABLE_NEGATIVE[shift]
    assert dm.pole_step(1048577, 0, 15, shift) == SHIFT_TABLE_POSITIVE[shift]


def test_pole_floor_shift_of_minus_one():
    assert dm.pole_step(-1, 0, 15, 15) == 1
    assert dm.pole_step(1, 0, 15, 15) == 1


@pytest.mark.parametrize("y_previous, u, k1, k2, expected", [
    (2097151, 125, 15, 15, 2097150),
    (2097151, 126, 15, 15, 2097151),
    (2097151, 127, 15, 15, 2097151),
    (2097151, 4093, 15, 15, 2097151),
    (-2097152, -128, 15, 15, -2097152),
    (-2097152, -129, 15, 15, -2097152),
    (-2097152, -127, 15, 15, -2097151),
    (-2097152, -4093, 15, 15, -2097152),
    (-2097152, 0, 0, 0, 2097151),
    (-2097152, -1, 0, 0, 2097151),
    (-2097152, -2, 0, 0, 2097150),
    (2097151, 0, 0, 0, -2097151),
    (2097151, -4093, 0, 0, -2097152),
])
def test_pole_saturation(y_previous, u, k1, k2, expected):
    assert dm.pole_step(y_previous, u, k1, k2) == expected


def test_pole_saturates_under_constant_input():
    assert dm.channel_response([2047] * 2000, b=0, k1=15, k2=15)[-1] == 2097151
    assert dm.channel_response([-2048] * 2000, b=0, k1=15, k2=15)[-1] == -2097152


def test_pole_accumulation_by_hand():
    response = dm.channel_response([2046] * 34 + [0], b=0, k1=15, k2=15)
    assert response[15] == 32736
    assert response[16] == 34782
    assert response[31] == 65442
    assert response[32] == 67486
    assert response[33] == 69528
    assert response[34] == 69524


def test_pole_matches_carry_save_form():
    """The tile adds y, ~(y>>>k1), ~(y>>>k2) and u + 2 in 24 bits, then saturates to 22 bits."""
    generator = random.Random(7)
    corners = [-2097152, -2097151, -1048577, -1, 0, 1, 1048577, 2097150, 2097151]
    for k1 in range(16):
        for k2 in range(16):
            for _ in range(40):
                y = generator.choice(corners + [generator.randint(-2097152, 2097151)])
                u = generator.choice([-4093, -1, 0, 1, 4093, generator.randint(-4093, 4093)])
                total = (y + ~(y >> k1) + ~(y >> k2) + (u + 2)) & 0xFFFFFF
                if total & 0x800000:
                    total -= 1 << 24
                assert dm.pole_step(y, u, k1, k2) == max(-2097152, min(2097151, total))


# Peak finder and dead time

def test_peak_shape_and_trigger():
    patterns = {0: {2: 100, 3: 100}, 1: {5: 50}, 2: {5: 52}, 3: {1: -100, 2: -50, 3: -100}}
    result = dm.run_group(raw_from_patterns(patterns, 16, 12), [(0, [FOLLOWER] * 16)])
    assert [(peak.sample, peak.pixel, peak.amplitude) for peak in result.peaks] == [(2, 0, 100), (5, 2, 52)]


def test_peak_amplitude_clips_to_16_bits():
    calibration = Calibration(b=0, k1=15, k2=15, enable=True, trigger=100, thresholds=FLAT_THRESHOLDS)
    patterns = {6: {sample: 2046 for sample in range(34)}}
    result = dm.run_group(raw_from_patterns(patterns, 16, 40), [(0, [calibration] * 16)])
    assert result.y[6][33] == 69528
    assert [(peak.sample, peak.pixel, peak.amplitude) for peak in result.peaks] == [(33, 6, 65535)]
    assert counted(result.counts) == [(33, 6, 65535, 7)]


@pytest.mark.parametrize("second, expected", [(17, [10]), (18, [10, 18])])
def test_dead_time(second, expected):
    patterns = {4: {10: 100, second: 100}}
    result = dm.run_group(raw_from_patterns(patterns, 16, 30), [(0, [FOLLOWER] * 16)])
    assert [peak.sample for peak in result.peaks] == expected


def test_suppressed_peak_does_not_restart_dead_time():
    patterns = {4: {10: 100, 17: 100, 24: 100}}
    result = dm.run_group(raw_from_patterns(patterns, 16, 30), [(0, [FOLLOWER] * 16)])
    assert [peak.sample for peak in result.peaks] == [10, 24]


def disable_between(first, last):
    disabled = replace(FOLLOWER, enable=False)
    return [(0, [FOLLOWER] * 16), (first, [disabled] * 16), (last + 1, [FOLLOWER] * 16)]


def test_dead_time_runs_while_disabled():
    patterns = {4: {10: 100, 17: 100}}
    result = dm.run_group(raw_from_patterns(patterns, 16, 30), disable_between(12, 14))
    assert [peak.sample for peak in result.peaks] == [10]


def test_disabled_peak_starts_no_dead_time():
    patterns = {4: {10: 100, 13: 100, 19: 100}}
    result = dm.run_group(raw_from_patterns(patterns, 16, 30), disable_between(12, 14))
    assert [peak.sample for peak in result.peaks] == [10, 19]


def test_disabled_pixel_gives_and_contributes_nothing():
    calibrations = [FOLLOWER] * 16
    calibrations[6] = replace(FOLLOWER, enable=False)
    patterns = {5: {10: 400}, 6: {10: 1000}, 9: {10: 100}}
    result = dm.run_group(raw_from_patterns(patterns, 16, 20), [(0, calibrations)])
    assert [(peak.sample, peak.pixel) for peak in result.peaks] == [(10, 5), (10, 9)]
    assert counted(result.counts) == [(10, 5, 500, 0)]


def test_reset_calibration_counts_nothing():
    result = dm.run_group(raw_from_patterns({0: {5: 1000}}, 16, 20))
    assert result.peaks == []
    assert result.counts == []


def test_decided_ranges():
    patterns = {0: {8: 100}, 15: {9: 100}}
    result = dm.run_group(raw_from_patterns(patterns, 16, 11), [(0, [FOLLOWER] * 16)])
    assert result.peaks_complete_before == 10
    assert result.counts_complete_before == 9
    assert [(peak.sample, peak.pixel) for peak in result.peaks] == [(8, 0), (9, 15)]
    assert counted(result.counts) == [(8, 0, 100, 0)]


# Cluster summer: ties

def peaks_at(pixels_per_row, *entries):
    """Turn (row, column, sample, amplitude) entries into PeakEvents."""
    return [PeakEvent(sample, dm.pixel_index(row, column, pixels_per_row), amplitude)
            for row, column, sample, amplitude in entries]


def cluster(pixels_per_row, *entries):
    return counted(dm.sum_clusters(peaks_at(pixels_per_row, *entries), pixels_per_row,
                                   schedule_of(FOLLOWER, pixels_per_row)))


def test_tie_horizontal():
    assert cluster(4, (1, 1, 10, 500), (1, 2, 10, 500)) == [(10, 5, 1000, 0)]


def test_tie_vertical():
    assert cluster(4, (2, 1, 10, 500), (1, 1, 10, 500)) == [(10, 5, 1000, 0)]


def test_tie_diagonal():
    assert cluster(4, (1, 2, 10, 500), (2, 1, 10, 500)) == [(10, 6, 1000, 0)]
    assert cluster(4, (1, 1, 10, 500), (2, 2, 10, 500)) == [(10, 5, 1000, 0)]


def test_tie_later_sample():
    assert cluster(4, (1, 1, 10, 500), (1, 2, 11, 500)) == [(10, 5, 1000, 0)]
    assert cluster(4, (1, 2, 10, 500), (1, 1, 11, 500)) == [(11, 5, 1000, 0)]


def test_tie_earlier_sample():
    assert cluster(4, (1, 1, 10, 500), (2, 2, 9, 500)) == [(10, 5, 1000, 0)]
    assert cluster(4, (2, 2, 10, 500), (1, 1, 9, 500)) == [(9, 5, 1000, 0)]


def test_outside_coincidence_window():
    assert cluster(4, (1, 1, 10, 500), (1, 2, 12, 500)) == [(10, 5, 500, 0), (12, 6, 500, 0)]


def test_larger_neighbour_wins_regardless_of_order():
    assert cluster(4, (1, 1, 10, 500), (1, 2, 10, 501)) == [(10, 6, 1001, 0)]


def test_chain_of_maxima():
    assert cluster(4, (1, 0, 10, 300), (1, 1, 11, 400), (1, 2, 12, 500)) == [(12, 6, 900, 0)]


def test_energy_clips_to_16_bits():
    assert cluster(4, (1, 1, 10, 40000), (1, 2, 10, 30000)) == [(10, 5, 65535, 7)]


# Cluster summer: group edges

@pytest.mark.parametrize("pixels_per_row", [4, 3])
def test_corner_row0_column0(pixels_per_row):
    result = cluster(pixels_per_row, (0, 0, 10, 1000), (0, 1, 10, 1), (1, 0, 11, 2), (1, 1, 9, 4))
    assert result == [(10, 0, 1007, 0)]


@pytest.mark.parametrize("pixels_per_row", [4, 3])
def test_corner_row3_last_column(pixels_per_row):
    last = pixels_per_row - 1
    result = cluster(pixels_per_row, (3, last, 10, 1000), (3, last - 1, 10, 1), (2, last, 11, 2),
                     (2, last - 1, 9, 4))
    assert result == [(10, 4 * pixels_per_row - 1, 1007, 0)]


@pytest.mark.parametrize("pixels_per_row", [4, 3])
def test_edges_have_five_neighbours(pixels_per_row):
    last = pixels_per_row - 1
    pixel = dm.pixel_index

    # row 0
    entries = [(0, 1, 10, 1000), (0, 0, 10, 1), (0, 2, 10, 2), (1, 0, 10, 4), (1, 1, 10, 8), (1, 2, 10, 16)]
    assert cluster(pixels_per_row, *entries) == [(10, 1, 1031, 0)]

    # row 3
    entries = [(3, 1, 10, 1000), (3, 0, 10, 1), (3, 2, 10, 2), (2, 0, 10, 4), (2, 1, 10, 8), (2, 2, 10, 16)]
    assert cluster(pixels_per_row, *entries) == [(10, pixel(3, 1, pixels_per_row), 1031, 0)]

    # column 0
    entries = [(1, 0, 10, 1000), (0, 0, 10, 1), (0, 1, 10, 2), (1, 1, 10, 4), (2, 0, 10, 8), (2, 1, 10, 16)]
    assert cluster(pixels_per_row, *entries) == [(10, pixel(1, 0, pixels_per_row), 1031, 0)]

    # last column
    entries = [(2, last, 10, 1000), (1, last - 1, 10, 1), (1, last, 10, 2), (2, last - 1, 10, 4),
               (3, last - 1, 10, 8), (3, last, 10, 16)]
    assert cluster(pixels_per_row, *entries) == [(10, pixel(2, last, pixels_per_row), 1031, 0)]


def test_inner_pixel_has_eight_neighbours():
    entries = [(1, 1, 10, 1000), (0, 0, 10, 1), (0, 1, 10, 2), (0, 2, 10, 4), (1, 0, 10, 8), (1, 2, 10, 16),
               (2, 0, 10, 32), (2, 1, 10, 64), (2, 2, 10, 128)]
    assert cluster(4, *entries) == [(10, 5, 1255, 0)]


@pytest.mark.parametrize("pixels_per_row", [4, 3])
def test_no_wrap_between_rows(pixels_per_row):
    last = pixels_per_row - 1
    result = cluster(pixels_per_row, (0, last, 10, 500), (1, 0, 10, 600))
    assert result == [(10, last, 500, 0), (10, pixels_per_row, 600, 0)]


@pytest.mark.parametrize("pixels_per_row", [4, 3])
def test_no_wrap_between_row3_and_row0(pixels_per_row):
    result = cluster(pixels_per_row, (0, 1, 10, 500), (3, 1, 10, 600))
    assert result == [(10, 1, 500, 0), (10, 3 * pixels_per_row + 1, 600, 0)]


# Binner

ORDERED = (100, 200, 300, 400, 500, 600, 700, 800)
UNORDERED = (100, 500, 300, 50, 1000, 0xFFFF, 2000, 3000)


@pytest.mark.parametrize("thresholds, energy, expected", [
    (ORDERED, 99, None),
    (ORDERED, 100, 0),
    (ORDERED, 199, 0),
    (ORDERED, 200, 1),
    (ORDERED, 700, 6),
    (ORDERED, 800, 7),
    (ORDERED, 65535, 7),
    (UNORDERED, 99, None),
    (UNORDERED, 350, 3),
    (UNORDERED, 600, 3),
    (UNORDERED, 1500, 4),
    (UNORDERED, 2500, 6),
    (UNORDERED, 65535, 7),
    ((0,) * 8, 0, 7),
    ((0xFFFF,) * 8, 65534, None),
])
def test_binner(thresholds, energy, expected):
    calibration = replace(FOLLOWER, trigger=0, thresholds=thresholds)
    peaks = [PeakEvent(10, 0, energy)]
    result = dm.sum_clusters(peaks, 4, schedule_of(calibration))
    assert counted(result) == ([] if expected is None else [(10, 0, energy, expected)])


# Calibration epochs

def test_epoch_switch_trigger_and_thresholds():
    old = replace(FOLLOWER, trigger=50, thresholds=(10, 2000, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF))
    new = replace(FOLLOWER, trigger=150, thresholds=(10, 50, 2000, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF))
    patterns = {0: {19: 100}, 10: {20: 100, 30: 200}}
    markers = [5, 20]
    result = dm.run_group(raw_from_patterns(patterns, 16, 40), [(0, [old] * 16), (20, [new] * 16)], markers=markers)
    assert [(peak.sample, peak.pixel) for peak in result.peaks] == [(19, 0), (30, 10)]
    assert result.counts == [CountedEvent(19, 0, 100, 0, 0), CountedEvent(30, 10, 200, 1, 1)]


def test_epoch_switch_b_and_shifts():
    old = Calibration(b=0, k1=15, k2=15, enable=True, trigger=0xFFFF)
    new = Calibration(b=512, k1=0, k2=0, enable=True, trigger=0xFFFF)
    patterns = {3: {0: 100, 1: 100, 2: 100}, 7: {9: 100}}
    result = dm.run_group(raw_from_patterns(patterns, 16, 12), [(0, [old] * 16), (3, [new] * 16)])
    assert result.y[3][:5] == [100, 200, 300, -350, 350]
    assert result.y[7][9:12] == [100, -150, 150]


def test_epochs_in_unsorted_order():
    disabled = replace(FOLLOWER, enable=False)
    patterns = {4: {10: 100, 30: 100}}
    epochs = [(20, [FOLLOWER] * 16), (0, [disabled] * 16)]
    result = dm.run_group(raw_from_patterns(patterns, 16, 40), epochs)
    assert [peak.sample for peak in result.peaks] == [30]


# Calibration words

def test_calibration_words():
    calibration = Calibration(b=0x2AB, k1=3, k2=12, enable=True, trigger=0x1234,
                              thresholds=(0x0001, 0x0002, 0x0300, 0x0400, 0x5000, 0x6000, 0xFFFE, 0xFFFF))
    words = calibration.to_words()
    assert words[:6] == [0x80C302AB, 0x00001234, 0x00020001, 0x04000300, 0x60005000, 0xFFFFFFFE]
    assert words[6:] == [0] * 10
    assert Calibration.from_words(words) == calibration


def test_calibration_ignores_unused_bits():
    calibration = Calibration.from_words([0x7F00FC00, 0xFFFF0000, 0, 0, 0, 0] + [0xFFFFFFFF] * 10)
    assert calibration == Calibration()
    calibration = Calibration.from_words([0xFFFFFFFF] * 6)
    assert (calibration.b, calibration.k1, calibration.k2, calibration.enable) == (1023, 15, 15, True)
    assert calibration.trigger == 0xFFFF
    assert calibration.thresholds == (0xFFFF,) * 8


def test_calibration_table_layout():
    calibrations = [Calibration(b=pixel, trigger=100 + pixel) for pixel in range(12)]
    words = dm.table_words(calibrations)
    assert len(words) == 192
    assert words[16 * 7] == 7
    assert words[16 * 7 + 1] == 107
    assert dm.calibrations_from_table(words, 12) == calibrations


def test_calibration_range_checks():
    with pytest.raises(ValueError):
        Calibration(b=1024)
    with pytest.raises(ValueError):
        Calibration(k2=16)
    with pytest.raises(ValueError):
        Calibration(thresholds=(0,) * 7)


# Records

def test_header_packing():
    assert dm.pack_header(0x1234, 5, True, False) == 0x12340502
    assert dm.pack_header(0xFFFF, 7, True, True) == 0xFFFF0703
    assert dm.pack_header(0x10001, 3, False, False) == 0x00010300
    assert dm.pack_header(0, 0, False, True) == 0x00000001
    assert dm.unpack_header(0xABCD0602) == (0xABCD, 6, True, False)
    with pytest.raises(ValueError):
        dm.unpack_header(0x00000004)
    with pytest.raises(ValueError):
        dm.unpack_header(0x00000800)


def event(sample, pixel, bin_index):
    return CountedEvent(sample, pixel, 1000, bin_index)


def test_records_start_at_first_enabled_marker():
    counts = [event(50, 0, 0), event(100, 1, 2), event(1199, 1, 2), event(1200, 3, 7), event(2300, 0, 0)]
    records = dm.build_records(counts, [100, 1200, 2300])
    assert len(records) == 2
    first, second = records
    assert (first.frame, first.slot, first.first_sample, first.end_sample) == (0, 0, 100, 1200)
    assert (second.frame, second.slot, second.first_sample, second.end_sample) == (1, 1, 1200, 2300)
    assert first.event_count == 2
    assert second.event_count == 1
    words = first.words()
    assert len(words) == 129
    assert words[0] == 0x00000000
    assert words[1 + 8 * 1 + 2] == 2
    assert second.words()[0] == 0x00010100
    assert second.words()[1 + 8 * 3 + 7] == 1


def test_records_stop_and_restart():
    counts = [event(150, 0, 0), event(1250, 0, 1), event(2350, 0, 2), event(3450, 0, 3), event(4550, 0, 4)]
    markers = [100, 1200, 2300, 3400, 4500]
    records = dm.build_records(counts, markers, count_enable=[False, True, False, True, True])
    assert [(record.frame, record.slot, record.first_sample, record.end_sample) for record in records] == [
        (0, 0, 1200, 2300), (1, 1, 3400, 4500)]
    assert records[0].counts[0] == [0, 1, 0, 0, 0, 0, 0, 0]
    assert records[1].counts[0] == [0, 0, 0, 1, 0, 0, 0, 0]


def test_records_merge_on_busy_slot():
    counts = [event(10, 2, 5), event(1500, 2, 5), event(2500, 2, 5), event(3400, 2, 5)]
    markers = [0, 1100, 2200, 3300, 4400]
    records = dm.build_records(counts, markers, busy_markers=[2200])
    assert [(record.frame, record.slot, record.frames, record.overrun) for record in records] == [
        (0, 0, 1, False), (1, 1, 2, True), (3, 2, 1, True)]
    assert [record.header() for record in records] == [0x00000000, 0x00010103, 0x00030201]
    assert records[1].counts[2][5] == 2
    assert records[2].counts[2][5] == 1


def test_records_slot_wraps_after_eight():
    records = dm.records_without_overrun([], [1100 * index for index in range(11)])
    assert [record.slot for record in records] == [0, 1, 2, 3, 4, 5, 6, 7, 0, 1]
    assert [record.frame for record in records] == list(range(10))


def test_record_word_order_three_pixels():
    record = dm.Record(frame_number=0, slot=0, first_sample=0, pixels_per_row=3)
    record.count(dm.pixel_index(2, 1, 3), 5)
    words = record.words()
    assert len(words) == 97
    assert words[62] == 1
    assert sum(words) == 1


def test_counter_saturation():
    assert dm.saturating_increment(0xFFFFFFFE) == 0xFFFFFFFF
    assert dm.saturating_increment(0xFFFFFFFF) == 0xFFFFFFFF
    record = dm.Record(frame_number=0, slot=0, first_sample=0)
    record.counts[4][6] = 0xFFFFFFFE
    record.count(4, 6)
    record.count(4, 6)
    assert record.counts[4][6] == 0xFFFFFFFF


def test_records_need_known_events():
    with pytest.raises(ValueError):
        dm.build_records([], [100, 100])
    with pytest.raises(ValueError):
        dm.build_records([], [100, 1200], busy_markers=[150])


def test_restart_waits_for_a_free_slot():
    counts = [event(150, 0, 0), event(2350, 0, 2), event(3450, 0, 3)]
    markers = [100, 1200, 2300, 3400, 4500]
    records = dm.build_records(counts, markers, count_enable=[True, False, True, True, True], busy_markers=[2300])
    assert [(record.frame, record.slot, record.first_sample, record.end_sample) for record in records] == [
        (0, 0, 100, 1200), (1, 1, 3400, 4500)]
    assert [record.overrun for record in records] == [False, False]
    assert records[0].counts[0] == [1, 0, 0, 0, 0, 0, 0, 0]
    assert records[1].counts[0] == [0, 0, 0, 1, 0, 0, 0, 0]


def test_run_top_epoch_at_marker():
    old = replace(FOLLOWER, thresholds=(10, 2000, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF))
    new = replace(FOLLOWER, thresholds=(10, 50, 2000, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF))
    patterns = {0: {1099: 100}, 10: {1100: 100}}
    result = dm.run_top(raw_from_patterns(patterns, 16, 2300), [0, 1100, 2200],
                        epochs=[(0, [old] * 16), (1100, [new] * 16)])
    assert [(record.frame, record.slot) for record in result.records] == [(0, 0), (1, 1)]
    assert result.records[0].counts[0] == [1, 0, 0, 0, 0, 0, 0, 0]
    assert result.records[1].counts[10] == [0, 1, 0, 0, 0, 0, 0, 0]
    assert len(result.words()) == 258


# Registers

def test_register_map():
    assert dm.ID_VALUE == 0x5A445001
    assert dm.config_value(4) == 0x44
    assert dm.config_value(3) == 0x43
    assert dm.table_address(255) == 0x7FC
    assert dm.is_mapped(0x010)
    assert dm.is_mapped(0x7FF)
    assert not dm.is_mapped(0x014)
    assert not dm.is_mapped(0x3FC)
    assert not dm.is_mapped(0x800)


# Property check against a direct reading of the rules

def slow_group(raw_samples, calibration_at, pixels_per_row):
    """Evaluate the rules one by one with exact fractions, searching every peak for each decision."""
    pixel_count = 4 * pixels_per_row
    length = len(raw_samples)

    y = {}
    for pixel in range(pixel_count):
        x_previous = 0
        y_previous = 0
        for sample in range(length):
            calibration = calibration_at(sample, pixel)
            x = raw_samples[sample][pixel] - 2048
            u = floor(x - Fraction(calibration.b * x_previous, 1024) + Fraction(1, 2))
            value = y_previous - y_previous // 2 ** calibration.k1 - y_previous // 2 ** calibration.k2 + u
            y_previous = max(-2 ** 21, min(2 ** 21 - 1, value))
            y[pixel, sample] = y_previous
            x_previous = x

    reported = {}
    for pixel in range(pixel_count):
        for sample in range(length - 1):
            calibration = calibration_at(sample, pixel)
            before = y[pixel, sample - 1] if sample else 0
            shape = before < y[pixel, sample] >= y[pixel, sample + 1]
            quiet = not any((pixel, earlier) in reported for earlier in range(sample - 7, sample))
            if calibration.enable and shape and y[pixel, sample] > calibration.trigger and quiet:
                reported[pixel, sample] = min(y[pixel, sample], 65535)

    counts = []
    for (pixel, sample), amplitude in reported.items():
        if sample >= length - 2:
            continue
        row, column = divmod(pixel, pixels_per_row)
        energy = amplitude
        maximum = True
        for (other, other_sample), other_amplitude in reported.items():
            other_row, other_column = divmod(other, pixels_per_row)
            near = other != pixel and abs(other_row - row) <= 1 and abs(other_column - column) <= 1
            if not near or abs(other_sample - sample) > 1:
                continue
            energy += other_amplitude
            if other_amplitude > amplitude or (other_amplitude == amplitude and (other_row, other_column) < (row, column)):
                maximum = False
        thresholds = calibration_at(sample, pixel).thresholds
        energy = min(energy, 65535)
        if maximum and energy >= thresholds[0]:
            bin_index = max(index for index in range(8) if energy >= thresholds[index])
            counts.append((sample, pixel, energy, bin_index))
    peaks = sorted((sample, pixel, amplitude) for (pixel, sample), amplitude in reported.items())
    return y, peaks, sorted(counts)


@pytest.mark.parametrize("seed, pixels_per_row", [(1, 4), (2, 4), (3, 3), (4, 3)])
def test_group_against_direct_rules(seed, pixels_per_row):
    generator = random.Random(seed)
    pixel_count = 4 * pixels_per_row
    length = 300

    # draw two epochs of random calibration
    def random_calibration():
        return Calibration(b=generator.choice([0, 0, 512, generator.randrange(1024)]),
                           k1=generator.choice([1, 1, 2, 15, generator.randrange(16)]),
                           k2=generator.choice([1, 1, 3, 15, generator.randrange(16)]),
                           enable=generator.random() < 0.9,
                           trigger=generator.choice([0, 50, 300]),
                           thresholds=tuple(generator.choice([0, 200, 400, 800, 1600]) for _ in range(8)))
    epochs = [(0, [random_calibration() for _ in range(pixel_count)]),
              (150, [random_calibration() for _ in range(pixel_count)])]
    schedule = EpochSchedule(epochs, pixel_count)

    # draw samples from a few levels so that ties and coincidences are common
    levels = [2048, 2048, 2248, 2448, 2648, 1848]
    raw_samples = [[generator.choice(levels) for _ in range(pixel_count)] for _ in range(length)]

    result = dm.run_group(raw_samples, epochs, pixels_per_row)
    y, peaks, counts = slow_group(raw_samples, schedule.calibration, pixels_per_row)
    assert all(result.y[pixel][sample] == y[pixel, sample] for pixel in range(pixel_count) for sample in range(length))
    assert [(peak.sample, peak.pixel, peak.amplitude) for peak in result.peaks] == peaks
    assert counted(result.counts) == counts
    assert len(counts) > 20
