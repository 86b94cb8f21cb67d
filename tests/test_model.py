import math
import random
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import tbf_model as model

REORDER_READ_START = 227


def dft(samples):
    values = np.array([complex(re, im) for re, im in samples])
    return np.fft.fft(values) / 16


def as_complex(pairs):
    return np.array([complex(re, im) for re, im in pairs])


def random_frame(generator, level=2048):
    return [(generator.randrange(-level, level), generator.randrange(-level, level)) for _ in range(256)]


def error_bound(samples):
    # rounding: half an LSB per component at each rounding layer, times the
    # layer's gain to the bins (2^stages left / 2^halvings left):
    # stage 2 and rotation 3 give 8, rotation 4 and stage 4 give 4,
    # rotation 6, stage 6 and rotation 7 give 2, stage 8 gives 1
    rounding = math.sqrt(2) / 2 * 31

    # coefficients: the eighth turn and the twiddles each misrotate by at most
    # delta, applied to values whose scaled magnitudes sum to sum|x|/16
    eighth = math.sqrt(2) * abs(model.EIGHTH_TURN / 8192 - 1 / math.sqrt(2))
    general = math.sqrt(2) * 0.5 / 8192
    coefficients = 2 * (eighth + general) * sum(abs(complex(re, im)) for re, im in samples) / 16

    return 1.001 * (rounding + coefficients)


# rounding noise estimate: variance 1/8 per component for the four halvings
# (gain 1 each) and 1/12 for the four rotation layers (gains 1, 1/2, 1/2, 1)
RMS_LIMIT = math.sqrt(2 * (4 / 8 + 3 / 12)) + 0.05


# fft

def test_fft_matches_dft_on_noise():
    generator = random.Random(7)
    squared = []
    for _ in range(8):
        samples = random_frame(generator)
        error = np.abs(as_complex(model.fft_bins(samples)) - dft(samples))
        assert error.max() <= error_bound(samples)
        squared.extend(error ** 2)
    assert math.sqrt(np.mean(squared)) <= RMS_LIMIT


def test_fft_matches_dft_on_small_signals():
    generator = random.Random(8)
    for level in (1, 16, 300):
        samples = random_frame(generator, level)
        error = np.abs(as_complex(model.fft_bins(samples)) - dft(samples))
        assert error.max() <= error_bound(samples)


def test_stream_is_bit_reversed():
    samples = random_frame(random.Random(9))
    stream = model.fft_stream(samples)
    bins = model.fft_bins(samples)
    for position in range(256):
        assert stream[position] == bins[model.bit_reverse(position)]


def test_stage_widths():
    # full 16-bit input: odd stages keep the carry bit, even stages saturate
    samples = [(32767, -32768)] * 128 + [(-32768, 32767)] * 128
    steps = dict(model.fft_stage_outputs(samples))
    assert max(re for re, _ in steps["stage 1"]) == 65535
    assert min(im for _, im in steps["stage 1"]) == -65535
    for stage in (2, 4, 6, 8):
        values = [component for pair in steps[f"stage {stage}"] for component in pair]
        assert -32768 <= min(values) and max(values) <= 32767
    assert (0, -32768) in steps["stage 2"]
    assert (32767, 0) in steps["stage 2"]


@pytest.mark.parametrize("position", [0, 1, 77, 128, 255])
def test_impulse_spreads_evenly(position):
    amplitude = 1600
    samples = [(0, 0)] * 256
    samples[position] = (amplitude, 0)
    bins = as_complex(model.fft_bins(samples))
    expected = amplitude / 16 * np.exp(-2j * np.pi * position * np.arange(256) / 256)
    assert np.abs(bins - expected).max() <= error_bound(samples)
    if position == 0:
        assert all(value == complex(100, 0) for value in bins)


@pytest.mark.parametrize("tone_bin", [0, 1, 5, 64, 127, 128, 200, 255])
def test_tone_lands_in_its_bin(tone_bin):
    amplitude = 1000
    samples = [(round(amplitude * math.cos(2 * math.pi * tone_bin * n / 256)),
                round(amplitude * math.sin(2 * math.pi * tone_bin * n / 256))) for n in range(256)]
    magnitudes = np.abs(as_complex(model.fft_bins(samples)))
    assert int(np.argmax(magnitudes)) == tone_bin
    assert abs(magnitudes[tone_bin] - 16 * amplitude) <= error_bound(samples)
    others = np.delete(magnitudes, tone_bin)
    assert others.max() <= error_bound(samples)


def test_full_scale_tone_peak():
    samples = [(round(2047 * math.cos(2 * math.pi * 5 * n / 256)),
                round(2047 * math.sin(2 * math.pi * 5 * n / 256))) for n in range(256)]
    assert model.fft_bins(samples)[5] == (32752, 0)


FFT_SATURATION_LEVEL = 1609
TONE_SATURATION_LEVEL = 129


@pytest.mark.parametrize("tone_bin", [1, 3, 37])
def test_fft_saturation_level(tone_bin):
    # components of +-A with the signs of one bin's twiddles give the largest
    # stage 8 output, a gain of 20.37
    def peak(level):
        angles = [2 * math.pi * n * tone_bin / 256 for n in range(256)]
        samples = [(level if math.cos(angle) >= 0 else -level, level if math.sin(angle) >= 0 else -level)
                   for angle in angles]
        return max(abs(component) for pair in model.fft_bins(samples) for component in pair)

    assert peak(FFT_SATURATION_LEVEL - 1) < 32767
    assert peak(FFT_SATURATION_LEVEL) == 32767


def test_twiddles_fit_and_round_clear_of_ties():
    # exponents used before stage 4 and before stage 7
    exponents = {low * group for low in range(32) for group in range(8)}
    exponents |= {8 * low * group for low in range(4) for group in range(8)}
    exponents.discard(0)
    for exponent in sorted(exponents):
        cosine, sine = model.twiddle(exponent)
        angle = 2 * math.pi * exponent / 256
        for exact, value in ((8192 * math.cos(angle), cosine), (-8192 * math.sin(angle), sine)):
            assert abs(value - exact) <= 0.5
            assert abs(abs(exact - math.floor(exact)) - 0.5) > 1e-6
    assert model.EIGHTH_TURN == round(8192 / math.sqrt(2))


# weights

def test_quarter_wave_table():
    table = model.quarter_wave_table()
    assert len(table) == 256
    assert table[0] == 0 and table[255] == 127
    assert all(later >= earlier for earlier, later in zip(table, table[1:]))
    for index, value in enumerate(table):
        exact = 127 * math.sin(2 * math.pi * (index + 0.5) / 1024)
        assert value == model.round_half_away(exact)
        assert abs(abs(exact - math.floor(exact)) - 0.5) > 1e-6


def test_phase_zero():
    assert model.weight(0, 0, 0) == (127, 0)


@pytest.mark.parametrize("phase, expected", [
    (0, (127, 0)), (255, (0, 127)), (256, (0, 127)), (511, (-127, 0)),
    (512, (-127, 0)), (767, (0, -127)), (768, (0, -127)),
])
def test_review_phases(phase, expected):
    assert model.weight(0, phase, 0) == expected


def test_fold_matches_formula_everywhere():
    for phase in range(1024):
        angle = 2 * math.pi * (phase + 0.5) / 1024
        expected = (model.round_half_away(127 * math.cos(angle)), model.round_half_away(127 * math.sin(angle)))
        assert model.phase_weight(phase) == expected


def test_accumulator_adds_slope_per_bin():
    generator = random.Random(11)
    for _ in range(50):
        slope = generator.randrange(1 << 14)
        offset = generator.randrange(1 << 10)
        accumulator = 16 * offset
        for index in range(16):
            assert model.lane_phase(slope, offset, index) == (accumulator % (1 << 14)) >> 4
            accumulator += slope


# rotator

@pytest.mark.parametrize("bin_value, expected", [
    (64, 0), (65, 1), (63, 0), (192, 2), (320, 2), (448, 4),
    (-64, 0), (-65, -1), (-192, -2), (-320, -2), (-63, 0),
])
def test_rotator_rounds_half_even(bin_value, expected):
    assert model.rotate(bin_value, 0, 1, 0) == (expected, 0)
    assert model.rotate(0, bin_value, 0, 1) == (-expected, 0)
    assert model.rotate(0, bin_value, 1, 0) == (0, expected)


@pytest.mark.parametrize("bin_value, expected", [
    (4093, 2046), (4095, 2047), (4097, 2047), (32767, 2047),
    (-4095, -2048), (-4097, -2048), (-4099, -2048), (-32768, -2048),
])
def test_rotator_saturates(bin_value, expected):
    # weight 64 halves the bin, so odd bins sit exactly on a half
    assert model.rotate(bin_value, 0, 64, 0) == (expected, 0)


def test_rotator_full_products():
    assert model.rotate(32767, 32767, 127, 127) == (0, 2047)
    assert model.rotate(-32768, 32767, -128, -128) == (2047, 1)
    assert model.rotate(100, -50, 90, -90) == (35, -105)


def test_rotator_tone_saturation_level():
    def peak(amplitude):
        largest = 0
        for step in range(64):
            angle = 2 * math.pi * step / 64
            bin_re = round(16 * amplitude * math.cos(angle))
            bin_im = round(16 * amplitude * math.sin(angle))
            for phase in range(1024):
                out = model.rotate(bin_re, bin_im, *model.phase_weight(phase))
                largest = max(largest, max(out), -min(out) - 1)
        return largest

    assert peak(TONE_SATURATION_LEVEL - 1) < 2047
    assert model.rotate(16 * TONE_SATURATION_LEVEL, 0, 127, 0) == (2047, 0)


def test_lane_frame_uses_group_words():
    bins = [(1000, 0)] * 256
    bank = [[(0, 256 * (group % 4))] * 10 for group in range(16)]
    output = model.lane_frame(bins, bank, 3)
    for index, value in enumerate(output):
        assert value == model.rotate(1000, 0, *model.phase_weight(256 * ((index // 16) % 4)))


# reorder read start

def reorder_collisions(read_start, frames=4):
    # bin k sits in word k >> 1 of the frame's own memory; write position s
    # carries bin bitrev(s); the read of bin k is read_start + k cycles after
    # the frame's first write
    collisions = []
    late = []
    for cycle in range(frames * 256 + read_start + 256):
        writes = {}
        reads = {}
        frame = cycle // 256
        if frame < frames:
            writes[frame % 2] = (frame, model.bit_reverse(cycle % 256))
        for reading in range(frames):
            index = cycle - 256 * reading - read_start
            if 0 <= index < 256:
                reads[reading % 2] = (reading, index)
        for memory, (reading, index) in reads.items():
            written = model.bit_reverse(index) + 256 * reading
            if written >= cycle:
                late.append((cycle, index))
            if memory in writes and writes[memory][1] >> 1 == index >> 1:
                collisions.append((cycle, writes[memory][1], index))
    return collisions, late


def test_reorder_read_start_is_clear():
    collisions, late = reorder_collisions(REORDER_READ_START)
    assert collisions == []
    assert late == []


@pytest.mark.parametrize("read_start, same_bin", [(225, True), (226, False)])
def test_earlier_reorder_starts_collide(read_start, same_bin):
    collisions, _ = reorder_collisions(read_start)
    assert collisions
    for _, written, read in collisions:
        assert (written == read) == same_bin


# carrier

def nominal_cycles(blocks, lead=10, tail=900):
    cycles = [(0, 0, 0, 0)] * lead
    for values in blocks:
        for index, (re, im) in enumerate(values):
            cycles.append((1, index == 0, re, im))
            cycles.append((0, 0, 0, 0))
    return cycles + [(0, 0, 0, 0)] * tail


def zero_tables():
    return [[[(0, 0)] * 10 for _ in range(16)] for _ in range(2)]


def test_carrier_frames_overlap_by_half():
    blocks = [[(index, -index) for _ in range(128)] for index in range(1, 4)]
    result = model.run_carrier(nominal_cycles(blocks), zero_tables(), lanes=1)
    assert [frame.strobe for frame in result.frames] == [10, 266, 522]
    assert result.frames[0].samples == [(0, 0)] * 128 + blocks[0]
    assert result.frames[2].samples == blocks[1] + blocks[2]
    assert not any(frame.unspecified for frame in result.frames)
    assert (result.cadence_errors, result.missing_strobes, result.rate_errors,
            result.dropped_frames, result.frames_started) == (0, 0, 0, 0, 3)


def test_carrier_early_strobe_drops_frame():
    blocks = [[(index, 0) for _ in range(128)] for index in range(1, 5)]
    cycles = nominal_cycles(blocks)
    strobe = 10 + 2 * 256
    del cycles[strobe - 2:strobe]
    cycles.append((0, 0, 0, 0))
    cycles.append((0, 0, 0, 0))
    result = model.run_carrier(cycles, zero_tables(), lanes=1)
    assert [frame.strobe for frame in result.frames] == [10, 266, 776]
    assert result.frames[1].samples[255] == (0, 0)
    assert result.frames[2].samples[:128] == blocks[2]
    assert (result.cadence_errors, result.dropped_frames, result.frames_started) == (1, 1, 3)


def test_carrier_missing_strobe_and_rate():
    blocks = [[(index, 0) for _ in range(128)] for index in range(1, 5)]
    cycles = nominal_cycles(blocks)
    cycles[10 + 256] = (1, 0, 2, 0)
    cycles[10 + 3] = (1, 0, 99, 99)
    result = model.run_carrier(cycles, zero_tables(), lanes=1)
    assert [frame.strobe for frame in result.frames] == [10, 522, 778]
    assert result.frames[1].samples[:128] == blocks[1]
    assert (result.missing_strobes, result.rate_errors, result.cadence_errors) == (1, 1, 0)


def test_carrier_core_reset():
    blocks = [[(index, 0) for _ in range(128)] for index in range(1, 9)]
    cycles = nominal_cycles(blocks)
    reset = 10 + 3 * 256 + 960
    result = model.run_carrier(cycles, zero_tables(), lanes=1, core_reset_cycle=reset)
    strobes = [frame.strobe for frame in result.frames]
    assert strobes == [10, 266, 522, 778, 10 + 7 * 256]
    assert result.frames[-1].samples[:128] == [(0, 0)] * 128
    assert result.frames_started == 1
    with pytest.raises(ValueError):
        model.run_carrier(cycles, zero_tables(), lanes=1, core_reset_cycle=reset - 160)


# status counters

SAMPLE = (1, 0, 5, -5)
STROBE = (1, 1, 5, -5)
IDLE = (0, 0, 0, 0)


def counts(result):
    return result.cadence_errors, result.missing_strobes, result.rate_errors


def run_counts(cycles, **options):
    return model.run_carrier(cycles, zero_tables(), lanes=1, spectra=False, **options)


def test_rate_errors_stop_at_255():
    # valid in every cycle after the strobe: every second transfer is a rate error
    for pairs, expected in ((254, 254), (255, 255), (256, 255), (400, 255)):
        result = run_counts([IDLE] * 4 + [STROBE, IDLE] + [SAMPLE] * (2 * pairs) + [IDLE] * 4)
        assert result.rate_errors == expected
        assert result.errors_register() >> 16 == expected


def test_cadence_errors_stop_at_255():
    for strobes, expected in ((255, 254), (256, 255), (300, 255)):
        result = run_counts([IDLE] * 4 + [STROBE, IDLE] * strobes + [IDLE] * 4)
        assert result.cadence_errors == expected
        assert result.dropped_frames == strobes - (strobes + 127) // 128
        assert result.errors_register() & 0xFF == expected


def test_missing_strobes_stop_at_255():
    # the strobe's region takes 128 samples, and every 128th sample after them opens a region alone
    for regions, expected in ((254, 254), (255, 255), (258, 255)):
        result = run_counts([IDLE] * 4 + [STROBE, IDLE] + [SAMPLE, IDLE] * (127 + 128 * (regions - 1) + 1))
        assert result.missing_strobes == expected
        assert (result.errors_register() >> 8) & 0xFF == expected


def test_consecutive_events_at_254():
    # each block opens a region with a strobe, breaks the rate in the next cycle and ends on the 129th sample
    block = [STROBE, SAMPLE] + [SAMPLE, IDLE] * 128
    cycles = [IDLE] * 4 + block * 254 + [STROBE, IDLE] + [SAMPLE, IDLE] * 127
    at_254 = len(cycles)

    # a missing strobe, a rate error and a cadence error in consecutive cycles, then alternating
    cycles += [SAMPLE] + [STROBE] * 6 + [IDLE] * 4
    result = run_counts(cycles, checkpoints=[at_254, at_254 + 1, at_254 + 2, at_254 + 3, at_254 + 5])
    errors = [word for _, word in result.snapshots]
    assert errors == [0xFEFEFE, 0xFEFFFE, 0xFFFFFE, 0xFFFFFF, 0xFFFFFF]
    assert counts(result) == (255, 255, 255)


def test_core_reset_clears_saturated_counters():
    cycles = [IDLE] * 4 + [STROBE, IDLE] * 300 + [SAMPLE] * 600 + [IDLE] * 900
    reset = len(cycles) - 40
    saturated = run_counts(cycles)
    assert counts(saturated) == (255, 2, 255)
    cycles += [STROBE, IDLE] * 3 + [IDLE] * 4
    result = run_counts(cycles, core_reset_cycle=reset, checkpoints=[reset, reset + 20])
    assert result.snapshots[0] == (saturated.frames_register(), saturated.errors_register())
    assert result.snapshots[1] == (0, 0)
    assert counts(result) == (2, 0, 0)
    assert (result.frames_started, result.dropped_frames) == (1, 2)


def test_frame_counters_wrap():
    strobes = 65536 + 600
    result = run_counts([IDLE] * 4 + [STROBE, IDLE] * strobes + [IDLE] * 4)
    started = (strobes + 127) // 128
    assert result.frames_started == started
    assert result.dropped_frames == strobes - started - 65536
    assert result.frames_register() == ((strobes - started - 65536) << 16) | started
    assert result.cadence_errors == 255


# registers and link test

def test_identity_and_control():
    assert model.ID_VALUE == 0x54424603
    assert model.control_value(0xFFFF_FFFF) == 0x3FF
    assert model.control_value(0xFFFF_FC00) == 0
    assert model.control_value(0x200) == model.CONTROL_LINK_TEST


@pytest.mark.parametrize("port, lane", [(0, 0), (0, 9), (3, 7), (5, 1), (7, 9)])
def test_link_test_frame(port, lane):
    frame = model.link_test_frame(port, lane)
    assert len(frame) == model.POINTS
    for index, (i, q) in enumerate(frame):
        assert i == index and i >> 8 == 0
        assert q & 15 == lane
        assert (q >> 4) & 7 == port
        assert q >> 7 == 0


def test_link_test_frame_range():
    with pytest.raises(ValueError):
        model.link_test_frame(8, 0)
    with pytest.raises(ValueError):
        model.link_test_frame(0, 10)


def test_port_frame_follows_control_and_map():
    frame = model.Frame(0, False, [], [], [[[(bank, lane)] * 256 for lane in range(10)] for bank in range(2)])
    map_value = 0x1234_5679
    assert model.map_lane(map_value, 0) == 9
    assert model.map_lane(map_value, 7) == 1
    assert model.port_frame(frame, 1, 0x1FE, map_value, 0) is None
    assert model.port_frame(frame, 1, 0x1FF, map_value, 2) == [(1, 6)] * 256
    assert model.port_frame(frame, 0, 0x3FF, map_value, 2) == model.link_test_frame(2, 6)
    assert model.port_frame(frame, 0, 0x37F, map_value, 7) is None
    assert model.port_frame(frame, 0, 0x380, map_value, 7)[200] == (200, 113)


# committed vectors

def test_cases_are_current(tmp_path, monkeypatch):
    sys.path.insert(0, str(ROOT / "tests" / "cases"))
    import generate

    monkeypatch.setattr(generate, "HERE", tmp_path)
    for name in generate.CASES:
        generate.write_case(name, tmp_path / name)
        for path in sorted((tmp_path / name).iterdir()):
            committed = ROOT / "tests" / "cases" / name / path.name
            assert committed.read_bytes() == path.read_bytes(), f"{name}/{path.name}"

    name = generate.PATTERN_FOLDER
    generate.write_pattern(tmp_path / name)
    committed = ROOT / "tests" / "cases" / name / "pattern.hex"
    assert committed.read_bytes() == (tmp_path / name / "pattern.hex").read_bytes()

    name = generate.STEPS_FOLDER
    generate.write_steps(tmp_path / name)
    committed = ROOT / "tests" / "cases" / name / "steps.hex"
    assert committed.read_bytes() == (tmp_path / name / "steps.hex").read_bytes()


def test_error_counts_program_takes_any_check_idle():
    # the testbench idles longer than the model at a check while its reads take
    sys.path.insert(0, str(ROOT / "tests" / "cases"))
    import generate

    program = generate.error_counts_program()
    readings, at_reset, _ = generate.run_program(program)
    assert generate.run_program(program, generate.CHECK_IDLE + 1000)[:2] == (readings, at_reset)
    errors = [word for _, word in readings]
    assert errors.count(0xFFFFFF) == 4
    assert 0xFEFEFE in errors
