#!/usr/bin/env python3
import math
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))

import tbf_model as model

LANES = model.MODEL_LANES
FULL_SCALE = 2047
LEAD_IN = 16

# every frame leaves the element ports before the carrier file ends
TAIL = model.LATENCY_MAX + model.POINTS + 64

R7_PHASES = [0, 255, 256, 511, 512, 767, 768, 1023, 1, 384]


class Carrier:
    def __init__(self, lead_in=LEAD_IN):
        self.cycles = [(0, 0, 0, 0)] * lead_in

    def now(self):
        return len(self.cycles)

    def idle(self, count):
        self.cycles.extend([(0, 0, 0, 0)] * count)

    def sample(self, value, strobe=False):
        self.cycles.append((1, int(strobe), value[0], value[1]))

    def region(self, values, strobe=True, spacing=2, stall_at=None, stall=0):
        strobe_cycle = self.now()
        for index, value in enumerate(values):
            if stall_at is not None and index == stall_at:
                self.idle(stall)
            self.sample(value, strobe and index == 0)
            self.idle(spacing - 1)
        return strobe_cycle


# signals

def clip(value):
    return max(-2048, min(FULL_SCALE, value))


def tone(start, count, amplitude, cycles_per_frame, phase=0.0):
    values = []
    for n in range(start, start + count):
        angle = 2.0 * math.pi * cycles_per_frame * n / model.POINTS + phase
        values.append((clip(round(amplitude * math.cos(angle))), clip(round(amplitude * math.sin(angle)))))
    return values


def square_tone(start, count, cycles_per_frame):
    values = []
    for n in range(start, start + count):
        angle = 2.0 * math.pi * cycles_per_frame * n / model.POINTS + 0.3
        values.append((FULL_SCALE if math.cos(angle) >= 0 else -2048,
                       FULL_SCALE if math.sin(angle) >= 0 else -2048))
    return values


def noise(generator, count, level):
    return [(clip(round(generator.gauss(0.0, level))), clip(round(generator.gauss(0.0, level))))
            for _ in range(count)]


def uniform_noise(generator, count):
    return [(generator.randint(-2048, FULL_SCALE), generator.randint(-2048, FULL_SCALE)) for _ in range(count)]


def impulse(count, position, value):
    values = [(0, 0)] * count
    values[position] = value
    return values


def dc(count, value):
    return [value] * count


def add(first, second):
    return [(clip(a[0] + b[0]), clip(a[1] + b[1])) for a, b in zip(first, second)]


# slope tables, indexed [bank][group][lane] -> (slope, offset)

def random_tables(generator):
    return [[[(generator.randrange(1 << 14), generator.randrange(1 << 10)) for _ in range(LANES)]
             for _ in range(model.GROUPS)]
            for _ in range(model.BANKS)]


def phase_tables():
    banks = []
    for bank in range(model.BANKS):
        groups = []
        for group in range(model.GROUPS):
            lanes = []
            for lane in range(LANES):
                phase = R7_PHASES[(lane + group * (bank + 1)) % len(R7_PHASES)]
                slope = 0
                if bank == 1 and group % 4 == 3:
                    slope = (1 << 14) - 1 - lane
                lanes.append((slope, phase))
            groups.append(lanes)
        banks.append(groups)
    return banks


# cases

def nominal_case():
    generator = random.Random(101)
    carrier = Carrier()
    segments = [
        lambda start: tone(start, 128, FULL_SCALE, 5),
        lambda start: tone(start, 128, FULL_SCALE, 5),
        lambda start: tone(start, 128, FULL_SCALE, 5),
        lambda start: tone(start, 128, FULL_SCALE, -37, 1.0),
        lambda start: dc(128, (1000, -700)),
        lambda start: dc(128, (FULL_SCALE, FULL_SCALE)),
        lambda start: impulse(128, 0, (FULL_SCALE, 0)),
        lambda start: impulse(128, 77, (-1500, 900)),
        lambda start: uniform_noise(generator, 128),
        lambda start: uniform_noise(generator, 128),
        lambda start: uniform_noise(generator, 128),
        lambda start: noise(generator, 128, 700.0),
        lambda start: square_tone(start, 128, 32),
        lambda start: square_tone(start, 128, 32),
        lambda start: square_tone(start, 128, 11),
        lambda start: square_tone(start, 128, 11),
        lambda start: add(tone(start, 128, 1000, 20.5), tone(start, 128, 100, -90.25)),
        lambda start: add(tone(start, 128, 1000, 20.5), tone(start, 128, 100, -90.25)),
        lambda start: tone(start, 128, 129, 64),
        lambda start: tone(start, 128, 129, 64),
        lambda start: add(tone(start, 128, 128, 200), noise(generator, 128, 30.0)),
        lambda start: add(tone(start, 128, 128, 200), noise(generator, 128, 30.0)),
        lambda start: noise(generator, 128, 3.0),
        lambda start: dc(128, (-2048, -2048)),
    ]
    for index, segment in enumerate(segments):
        carrier.region(segment(index * 128))
    carrier.idle(TAIL)
    return carrier, random_tables(random.Random(102)), 0


def phases_case():
    generator = random.Random(201)
    carrier = Carrier()
    segments = [
        impulse(128, 0, (1000, 0)),
        impulse(128, 0, (0, 1000)),
        impulse(128, 3, (-800, 600)),
        tone(768, 128, 120, 16),
        tone(896, 128, 120, 16),
        tone(1024, 128, 1500, -100),
        uniform_noise(generator, 128),
        uniform_noise(generator, 128),
        dc(128, (500, 500)),
        impulse(128, 127, (FULL_SCALE, -2048)),
    ]
    for values in segments:
        carrier.region(values)
    carrier.idle(TAIL)
    return carrier, phase_tables(), 0


def framing_case():
    generator = random.Random(301)
    carrier = Carrier()

    def block():
        return noise(generator, 128, 400.0)

    # samples ahead of the first strobe are discarded
    for _ in range(5):
        carrier.sample((1234, -1234))
        carrier.idle(1)
    carrier.idle(7)

    carrier.region(block())
    carrier.region(block())

    # an early strobe cuts the region before it short and drops its own frame
    def early(shift):
        values = block()
        keep = (256 - shift - 2) // 2 + 1
        start = carrier.now()
        for index, value in enumerate(values[:keep]):
            carrier.sample(value, index == 0)
            carrier.idle(1)
        carrier.idle(start + 256 - shift - carrier.now())

    def late(shift):
        carrier.idle(shift)
        carrier.region(block())

    early(2)
    carrier.region(block())
    carrier.region(block())
    late(2)
    late(1)
    early(1)
    carrier.region(block())
    carrier.region(block())
    early(4)
    carrier.region(block())
    carrier.region(block())
    early(3)
    carrier.region(block())

    # missing strobe: the 129th sample opens a region by itself
    carrier.region(block(), strobe=False)
    carrier.region(block())
    late(4)
    late(3)

    # broken rate: one extra sample right after an accepted one
    values = block()
    for index, value in enumerate(values):
        carrier.sample(value, index == 0)
        if index == 40:
            carrier.sample((2000, 2000))
        else:
            carrier.idle(1)
    carrier.region(block())
    carrier.idle(TAIL)
    return carrier, random_tables(random.Random(302)), 0


def gap_case():
    generator = random.Random(401)
    carrier = Carrier()

    def block():
        return add(tone(0, 128, 600, generator.randint(-128, 127) + 0.5), noise(generator, 128, 50.0))

    bursts = [(3, 100), (2, 600), (1, 350), (2, 200), (2, 0)]
    stalled = 7
    count = 0
    for frames, gap in bursts:
        for _ in range(frames):
            if count == stalled:
                # samples too late for the read schedule leave this frame unspecified
                carrier.region(block(), stall_at=100, stall=40)
            else:
                carrier.region(block())
            count += 1
        carrier.idle(gap)
    carrier.idle(TAIL)
    return carrier, random_tables(random.Random(402)), 0


def core_reset_case():
    generator = random.Random(501)
    carrier = Carrier()
    strobes = []
    for index in range(12):
        values = add(tone(index * 128, 128, 900, 9), noise(generator, 128, 200.0))
        strobes.append(carrier.region(values))
    carrier.idle(TAIL)

    # the fourth frame's output is complete and the fifth is still in flight
    reset_cycle = strobes[3] + 960
    return carrier, random_tables(random.Random(502)), reset_cycle


CASES = {
    "nominal": nominal_case,
    "phases": phases_case,
    "framing": framing_case,
    "gap": gap_case,
    "core_reset": core_reset_case,
}


# files

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(name, directory):
    carrier, tables, reset_cycle = CASES[name]()
    result = model.run_carrier(carrier.cycles, tables, LANES, reset_cycle)

    last_strobe = max(frame.strobe for frame in result.frames)
    if last_strobe + TAIL > len(carrier.cycles):
        raise ValueError(f"{name}: the carrier file ends before the last frame leaves")

    directory.mkdir(parents=True, exist_ok=True)

    write_lines(directory / "carrier.hex",
                [f"{model.carrier_word(*entry):07x}" for entry in carrier.cycles])

    write_lines(directory / "slopes.hex",
                [f"{((slope & 0x3fff) << 10) | (offset & 0x3ff):06x}"
                 for bank in tables for group in bank for slope, offset in group])

    expected = []
    for frame in result.frames:
        for bank in range(model.BANKS):
            for lane in range(LANES):
                for re, im in frame.outputs[bank][lane]:
                    expected.append(f"{((re & 0xfff) << 12) | (im & 0xfff):06x}")
    write_lines(directory / "expected.hex", expected)

    meta = [0] * 16
    meta[0] = len(result.frames)
    meta[1] = len(carrier.cycles)
    meta[2] = result.cadence_errors
    meta[3] = result.missing_strobes
    meta[4] = result.rate_errors
    meta[5] = result.dropped_frames
    meta[6] = result.frames_started
    meta[7] = reset_cycle
    for frame in result.frames:
        meta.append(frame.strobe | (int(frame.unspecified) << 31))
    write_lines(directory / "meta.hex", [f"{word:08x}" for word in meta])

    return result


def main():
    names = sys.argv[1:] or list(CASES)
    for name in names:
        result = write_case(name, HERE / name)
        unspecified = sum(frame.unspecified for frame in result.frames)
        print(f"{name}: {len(result.frames)} frames ({unspecified} unspecified), "
              f"cadence {result.cadence_errors}, missing {result.missing_strobes}, "
              f"rate {result.rate_errors}, dropped {result.dropped_frames}, "
              f"started {result.frames_started}")


if __name__ == "__main__":
    main()
