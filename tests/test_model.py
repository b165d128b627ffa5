import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import ise_model as m  # noqa: E402


# LOG CODE
def test_log_table_ends():
    assert len(m.LOG_TABLE) == 64
    assert m.LOG_TABLE[0] == 0
    assert m.LOG_TABLE[1] == 34
    assert m.LOG_TABLE[32] == 902
    assert m.LOG_TABLE[63] == 1524


@pytest.mark.parametrize("power, code", [
    (0, 0),
    (1, 0),
    (2, 24),          # 3.01 dB is 24.08 codes
    (10, 80),         # e 3, m 16, L 496: (4623 + 496 + 32) >> 6
    (64, 144),        # e 6, m 0: 9278 >> 6, 18.06 dB is 144.5 codes
    (1000, 240),      # e 9, m 61, L 1489: 15390 >> 6
    (12 * 2**31, 833),  # twelve full-scale REs, the largest code
])
def test_log_code(power, code):
    assert m.log_code(power) == code


def test_log_code_range():
    with pytest.raises(ValueError):
        m.log_code(1 << 35)


def test_stream_code_half_stream():
    full = m.beat_data([(100, 0)] * 6)
    assert m.stream_code(full) == m.log_code(6 * 10000)
    assert m.stream_code(full, full) == m.log_code(12 * 10000)


# POOLING AND INDEX
def test_pool_code():
    assert m.pool_code([833] * 16, 4) == 833
    assert m.pool_code([833] * 16, 0) == 1023
    assert m.pool_code([10, 11, 12], 1) == 16


def test_record_index():
    record = m.record_index(2, 272)
    assert record == 818
    assert m.record_bank(record) == 2
    assert m.record_address(record) == 204


# AVERAGES
def test_seeding_and_zero_shift():
    assert m.update_average(0, 100, 2, 5) == 400
    assert m.update_average(123, 100, 6, 0) == 6400


def test_rounding():
    # d = 360 - 400 = -40, (-40 + 4) >> 3 = -5
    assert m.update_average(400, 90, 2, 3) == 395
    # d = 16 moves by one, d = -16 stays
    assert m.update_average(384, 100, 2, 5) == 385
    assert m.update_average(416, 100, 2, 5) == 416


@pytest.mark.parametrize("shift, fraction", [(5, 2), (9, 6)])
def test_settling_bound(shift, fraction):
    assert m.settling_bound_codes(shift, fraction) == 4.0
    for start, code in ((40, 80), (80, 40), (1, 1023), (1023, 0)):
        average = start << fraction
        for _ in range(40 << shift):
            average = m.update_average(average, code, fraction, shift)
        error = abs(average - (code << fraction)) / (1 << fraction)
        assert error <= 4.0


# PERSISTENCE AND HISTOGRAM
def test_persistence_and_hit():
    assert m.update_persistence(3, 404, 90 << 6, 10) == 4
    assert m.update_persistence(3, 403, 90 << 6, 10) == 0
    assert m.update_persistence(255, 1000, 0, 0) == 255
    assert m.hit_raised(7, 8, 8)
    assert not m.hit_raised(8, 8, 8)
    assert not m.hit_raised(3, 0, 0)


def test_histogram():
    cfg = m.Config()
    assert m.histogram_bin(200, cfg.hist_base, cfg.hist_step) == 3
    assert m.histogram_bin(1023, cfg.hist_base, cfg.hist_step) == 15
    assert m.histogram_bin(5, 10, 0) == 0
    bins = m.update_histogram([255] + [0] * 15, 200, cfg)
    assert bins[0] == 240
    assert bins[3] == 16


# SLOT SLOPE
def test_two_symbol_slope():
    # symbols 2 and 5 with means 100 and 130, 10 codes a symbol
    assert m.slot_slope(2, 7, 29, 230, 850) == 2560
    assert m.slot_mean(2, 230) == 115


def test_slope_truncates_and_saturates():
    # means 10, 10, 10, 9 on symbols 0 to 3 give -76.8
    assert m.slot_slope(4, 6, 14, 39, 57) == -76
    assert m.slot_slope(2, 1, 1, 800, 800) == 32767
    assert m.slot_slope(2, 1, 1, 800, 0) == -32768


def test_profiler_closes_slot_on_lower_symbol():
    profile = m.CarrierProfile()
    assert profile.update(0, 100) is None
    assert profile.update(0, 102) is None
    assert profile.update(1, 110) is None
    assert profile.update(0, 50) == (2, 2304, 105)
    assert profile.flush() is None


# SLICE
def test_slice_odd_beats_and_drops():
    model = m.SliceModel()
    data = m.beat_data([(1000, 0)] * 6)
    model.write(m.REG_POOL, 0)
    model.accept(m.Beat(data, 0, 0, 5, 0, 2, 1))
    model.accept(m.Beat(data, 0, 0, 5, 0, 0, 1))
    code = m.log_code(6 * 10**6)
    assert model.averages[5] == m.pack_average({
        "fast_power": code << 2, "fast_residual": 0, "slow_power": code << 6,
        "slow_residual": 0, "persistence": 0})
    assert model.read_counter(m.REG_BEAT_COUNT) == 2
    assert model.read_counter(m.REG_DROP_COUNT) == 1
    assert model.read_counter(m.REG_RECORD_COUNT) == 1
    assert model.read_counter(m.REG_RECORD_COUNT) == 0
