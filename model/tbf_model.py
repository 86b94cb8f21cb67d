import math
from collections import deque
from dataclasses import dataclass, field

POINTS = 256
GROUP_BINS = 16
GROUPS = POINTS // GROUP_BINS
MODEL_LANES = 10
PORTS = 8
BANKS = 2

TWIDDLE_ONE = 8192
EIGHTH_TURN = 5793
WEIGHT_SCALE = 127
ROTATOR_SHIFT = 7
OUTPUT_BITS = 12
BIN_BITS = 16

REGION_SAMPLES = 128
RING_REGIONS = 4

# cycles from the strobe at the carrier pins to the first sample read for the
# fft; must equal the input buffer's own value
READ_START = 7

# a pair of the new half is read as data when complete at least this many
# cycles before the cycle in which its first sample is read
READ_MARGIN = 7

# core reset: the pin is held low for this many cycles, and the first strobe
# taken afterwards comes at least RESTART_CYCLES after the pin rises
RESET_PULSE_CYCLES = 4
RESTART_CYCLES = 8

# strobe to bin 0 at the element ports: the lower figure is the input read
# start, the fft's 255 cycles of delay and the reorder's 227; the upper is the
# requirement
LATENCY_MIN = READ_START + 255 + 227
LATENCY_MAX = 560

# registers
ID_VALUE = 0x54424603
CONTROL_BITS = 10
CONTROL_LINK_TEST = 1 << 9

# status counters: the error counters stop at their top value, the frame counters wrap
ERROR_COUNT_MAX = 255
FRAME_COUNT_MODULUS = 1 << 16


# integer helpers

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def halve_convergent(value):
    return (value >> 1) + (value & (value >> 1) & 1)


def round_twiddle(value):
    return (value + (1 << 12)) >> 13


def round_half_even_shift(value, shift):
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def bit_reverse(value, bits=8):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# fft rotations

def twiddle(exponent):
    angle = 2.0 * math.pi * exponent / POINTS
    cosine = round_half_away(TWIDDLE_ONE * math.cos(angle))
    sine = round_half_away(-TWIDDLE_ONE * math.sin(angle))
    if exponent % POINTS and not (-8192 <= cosine <= 8191 and -8192 <= sine <= 8191):
        raise ValueError(f"twiddle {exponent} does not fit 14 bits")
    return cosine, sine


def rotate_minus_j(re, im, width):
    return im, saturate(-re, width)


def rotate_twiddle(re, im, exponent, width):
    if exponent % POINTS == 0:
        return re, im
    cosine, sine = twiddle(exponent)
    out_re = round_twiddle(re * cosine - im * sine)
    out_im = round_twiddle(re * sine + im * cosine)
    return saturate(out_re, width), saturate(out_im, width)


def rotate_eighth(re, im, turns, width):
    # turns counts eighths of a turn clockwise: 0, 1 (1-j)/sqrt2, 2 -j, 3 (-1-j)/sqrt2
    if turns == 0:
        return re, im
    if turns == 2:
        return rotate_minus_j(re, im, width)
    total = re + im
    difference = im - re
    if turns == 1:
        out_re = round_twiddle(total * EIGHTH_TURN)
        out_im = round_twiddle(difference * EIGHTH_TURN)
    else:
        out_re = round_twiddle(difference * EIGHTH_TURN)
        out_im = round_twiddle(-total * EIGHTH_TURN)
    return saturate(out_re, width), saturate(out_im, width)


def _bit(value, index):
    return (value >> index) & 1


def _rotate_before(stage, position, re, im, width):
    q = position
    if stage in (2, 5, 8):
        high = {2: 7, 5: 4, 8: 1}[stage]
        if _bit(q, high) and _bit(q, high - 1):
            return rotate_minus_j(re, im, width)
        return re, im
    if stage in (3, 6):
        high = {3: 7, 6: 4}[stage]
        if not _bit(q, high - 2):
            return re, im
        turns = _bit(q, high) + 2 * _bit(q, high - 1)
        return rotate_eighth(re, im, turns, width)
    if stage == 4:
        group = _bit(q, 7) + 2 * _bit(q, 6) + 4 * _bit(q, 5)
        return rotate_twiddle(re, im, (q & 31) * group, width)
    if stage == 7:
        group = _bit(q, 4) + 2 * _bit(q, 3) + 4 * _bit(q, 2)
        return rotate_twiddle(re, im, 8 * (q & 3) * group, width)
    return re, im


# fft stages, one sample per cycle through a feedback delay line

STAGE_DELAYS = (128, 64, 32, 16, 8, 4, 2, 1)


def _butterfly(stream, delay, halve):
    line = deque([(0, 0)] * delay)
    output = []
    padded = list(stream) + [(0, 0)] * delay

    for cycle, (b_re, b_im) in enumerate(padded):
        if (cycle // delay) % 2 == 0:
            output.append(line.popleft())
            line.append((b_re, b_im))
            continue

        a_re, a_im = line.popleft()
        sum_re = a_re + b_re
        sum_im = a_im + b_im
        difference_re = a_re - b_re
        difference_im = a_im - b_im
        if halve:
            sum_re = saturate(halve_convergent(sum_re), BIN_BITS)
            sum_im = saturate(halve_convergent(sum_im), BIN_BITS)
            difference_re = saturate(halve_convergent(difference_re), BIN_BITS)
            difference_im = saturate(halve_convergent(difference_im), BIN_BITS)
        output.append((sum_re, sum_im))
        line.append((difference_re, difference_im))

    return output[delay:]


def fft_stage_outputs(samples):
    if len(samples) != POINTS:
        raise ValueError("a frame holds 256 samples")
    stream = [(int(re), int(im)) for re, im in samples]
    for re, im in stream:
        if not (-32768 <= re <= 32767 and -32768 <= im <= 32767):
            raise ValueError("fft input exceeds 16 bits")

    steps = []
    width = BIN_BITS
    for stage, delay in enumerate(STAGE_DELAYS, start=1):
        if stage > 1:
            stream = [_rotate_before(stage, position, re, im, width)
                      for position, (re, im) in enumerate(stream)]
            steps.append((f"rotation {stage}", stream))

        halve = stage % 2 == 0
        stream = _butterfly(stream, delay, halve)
        width = BIN_BITS if halve else width + 1
        steps.append((f"stage {stage}", stream))

    return steps


def fft_stream(samples):
    return fft_stage_outputs(samples)[-1][1]


def fft_bins(samples):
    stream = fft_stream(samples)
    bins = [None] * POINTS
    for position, value in enumerate(stream):
        bins[bit_reverse(position)] = value
    return bins


# weights

_QUARTER_WAVE = None


def quarter_wave_table():
    global _QUARTER_WAVE
    if _QUARTER_WAVE is None:
        _QUARTER_WAVE = [round_half_away(WEIGHT_SCALE * math.sin(2.0 * math.pi * (index + 0.5) / 1024))
                         for index in range(256)]
    return list(_QUARTER_WAVE)


def phase_weight(phase):
    table = quarter_wave_table()
    quadrant = (phase >> 8) & 3
    index = phase & 255
    sine = table[index]
    cosine = table[255 - index]
    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return -sine, cosine
    if quadrant == 2:
        return -cosine, -sine
    return sine, -cosine


def lane_phase(slope, offset, index):
    accumulator = (16 * (offset & 1023) + index * (slope & 16383)) & 16383
    return accumulator >> 4


def weight(slope, offset, index):
    return phase_weight(lane_phase(slope, offset, index))


def rotate(bin_re, bin_im, cos, sin):
    re = bin_re * cos - bin_im * sin
    im = bin_re * sin + bin_im * cos
    out_re = saturate(round_half_even_shift(re, ROTATOR_SHIFT), OUTPUT_BITS)
    out_im = saturate(round_half_even_shift(im, ROTATOR_SHIFT), OUTPUT_BITS)
    return out_re, out_im


def lane_frame(bins, table_bank, lane):
    output = []
    for index, (bin_re, bin_im) in enumerate(bins):
        slope, offset = table_bank[index // GROUP_BINS][lane]
        cos, sin = weight(slope, offset, index % GROUP_BINS)
        output.append(rotate(bin_re, bin_im, cos, sin))
    return output


# input buffer and frame sequence

@dataclass
class Region:
    number: int
    opened: int
    samples: list = field(default_factory=list)
    arrivals: list = field(default_factory=list)
    closed: int = None

    def pair_complete(self, pair):
        if 2 * pair + 1 < len(self.samples):
            return self.arrivals[2 * pair + 1]
        if 2 * pair < len(self.samples):
            return self.closed
        return None


@dataclass
class Frame:
    strobe: int
    unspecified: bool
    samples: list
    bins: list
    outputs: list = None


@dataclass
class CarrierResult:
    frames: list
    cadence_errors: int = 0
    missing_strobes: int = 0
    rate_errors: int = 0
    dropped_frames: int = 0
    frames_started: int = 0
    snapshots: list = field(default_factory=list)

    def frames_register(self):
        return (self.dropped_frames << 16) | self.frames_started

    def errors_register(self):
        return (self.rate_errors << 16) | (self.missing_strobes << 8) | self.cadence_errors


def count_error(count):
    return count + 1 if count < ERROR_COUNT_MAX else count


def count_frame(count):
    return (count + 1) % FRAME_COUNT_MODULUS


def carrier_word(valid, frame, i, q):
    return (int(valid) << 25) | (int(frame) << 24) | ((i & 4095) << 12) | (q & 4095)


def _decode(entry):
    if isinstance(entry, int):
        return (entry >> 25) & 1, (entry >> 24) & 1, to_signed(entry >> 12, 12), to_signed(entry, 12)
    valid, frame, i, q = entry
    return int(bool(valid)), int(bool(frame)), int(i), int(q)


def _read_half(region, later_regions, first_read):
    values = []
    unspecified = False
    for slot in range(REGION_SAMPLES):
        read_cycle = first_read + slot
        if region is None:
            values.append((0, 0))
            continue

        # the ring position is taken over by the region opened four later
        successor = later_regions.get(region.number + RING_REGIONS)
        if successor is not None and successor.opened <= read_cycle + READ_MARGIN:
            unspecified = True

        # a pair that arrives too late for its read is flagged, not timed
        pair_read = first_read + (slot & ~1)
        complete = region.pair_complete(slot // 2)
        if 2 * (slot // 2) < len(region.samples):
            if complete is None or complete > pair_read - READ_MARGIN:
                unspecified = True
        if slot < len(region.samples):
            values.append(region.samples[slot])
        else:
            values.append((0, 0))
    return values, unspecified


# Each checkpoint cycle records the FRAMES and ERRORS words as they stand before that cycle. Without spectra the
# frames are listed with their samples alone.
def run_carrier(cycles, tables, lanes=MODEL_LANES, core_reset_cycle=0, checkpoints=(), spectra=True):
    reset_end = None
    if core_reset_cycle:
        reset_end = core_reset_cycle + RESET_PULSE_CYCLES + RESTART_CYCLES

    kept = []
    result = CarrierResult(frames=[])
    regions = {}
    current = None
    seen_strobe = False
    last_accepted = None
    previous_start = None
    pending = []
    checks = sorted(checkpoints)
    snapshots = []

    for cycle, entry in enumerate(cycles):
        while len(snapshots) < len(checks) and checks[len(snapshots)] <= cycle:
            snapshots.append((result.frames_register(), result.errors_register()))
        valid, strobe, sample_i, sample_q = _decode(entry)

        if reset_end is not None and core_reset_cycle <= cycle < reset_end:
            if cycle == core_reset_cycle:
                for frame in pending:
                    last_bin = frame[0] + LATENCY_MAX + POINTS - 1
                    if last_bin < core_reset_cycle:
                        kept.append(frame)
                    elif frame[0] + LATENCY_MIN + POINTS - 1 < core_reset_cycle:
                        raise ValueError(f"frame at {frame[0]} may or may not finish before the core reset")
                pending = []
                result = CarrierResult(frames=[])
                regions = {}
                current = None
                seen_strobe = False
                last_accepted = None
                previous_start = None
            if valid and strobe and cycle >= core_reset_cycle + RESET_PULSE_CYCLES:
                raise ValueError(f"strobe at {cycle} falls in the core's release window")
            if valid and cycle == reset_end - 1 and cycle + 1 < len(cycles) and _decode(cycles[cycle + 1])[0]:
                raise ValueError("rate error across the end of the release window")
            continue

        if not valid:
            continue

        if last_accepted == cycle - 1:
            result.rate_errors = count_error(result.rate_errors)
            continue
        last_accepted = cycle

        if strobe:
            if seen_strobe and len(current.samples) < REGION_SAMPLES:
                result.cadence_errors = count_error(result.cadence_errors)
            if current is not None:
                current.closed = cycle
            number = current.number + 1 if current is not None else 0
            current = Region(number, cycle)
            regions[number] = current

            start = cycle + READ_START
            if previous_start is not None and start < previous_start + POINTS:
                result.dropped_frames = count_frame(result.dropped_frames)
            else:
                previous_start = start
                result.frames_started = count_frame(result.frames_started)
                pending.append((cycle, number, regions))
            seen_strobe = True
        elif not seen_strobe:
            continue
        elif len(current.samples) == REGION_SAMPLES:
            result.missing_strobes = count_error(result.missing_strobes)
            current.closed = cycle
            current = Region(current.number + 1, cycle)
            regions[current.number] = current

        current.samples.append((sample_i, sample_q))
        current.arrivals.append(cycle)

    while len(snapshots) < len(checks):
        snapshots.append((result.frames_register(), result.errors_register()))

    frames = []
    for strobe_cycle, number, frame_regions in kept + pending:
        first_read = strobe_cycle + READ_START
        old, old_late = _read_half(frame_regions.get(number - 1), frame_regions, first_read)
        new, new_late = _read_half(frame_regions[number], frame_regions, first_read + REGION_SAMPLES)
        samples = old + new
        if not spectra:
            frames.append(Frame(strobe_cycle, old_late or new_late, samples, None))
            continue
        bins = fft_bins(samples)
        outputs = [[lane_frame(bins, tables[bank], lane) for lane in range(lanes)]
                   for bank in range(BANKS)]
        frames.append(Frame(strobe_cycle, old_late or new_late, samples, bins, outputs))

    result.frames = frames
    result.snapshots = snapshots
    return result


# registers

def control_value(written):
    return written & ((1 << CONTROL_BITS) - 1)


def map_lane(map_value, port):
    return (map_value >> (4 * port)) & 15


# element ports

def link_test_frame(port, lane):
    if not (0 <= port < PORTS and 0 <= lane < MODEL_LANES):
        raise ValueError(f"no port {port} or lane {lane}")
    return [(index, 16 * port + lane) for index in range(POINTS)]


def port_frame(frame, bank, control, map_value, port):
    # a disabled port stays low, so it shows no frame
    if not (control >> port) & 1:
        return None
    lane = map_lane(map_value, port)
    if control & CONTROL_LINK_TEST:
        return link_test_frame(port, lane)
    return frame.outputs[bank][lane]
