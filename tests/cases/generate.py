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


# link test pattern, port 0 to 7, lane 0 to 9, bin 0 to 255
PATTERN_FOLDER = "link_test"


def write_pattern(directory):
    directory.mkdir(parents=True, exist_ok=True)
    write_lines(directory / "pattern.hex",
                [f"{((re & 0xfff) << 12) | (im & 0xfff):06x}"
                 for port in range(model.PORTS) for lane in range(LANES)
                 for re, im in model.link_test_frame(port, lane)])


# error counts: a program of steps that the testbench expands, since it runs for about 270,000 cycles

STEPS_FOLDER = "error_counts"

RUN = 0
CHECK = 1
RESET = 2
LOOP = 3
END = 4

# The testbench idles the carrier for at least this long at a check, and longer while its reads take. Any idle
# of 256 cycles or more gives the same counts, because the next strobe then always starts a frame.
CHECK_IDLE = 300

SAMPLE = (300, -300)


class Program:
    def __init__(self):
        self.steps = []
        self.targets = []

    def run(self, word, period, repeats):
        self.steps.append((RUN, period, repeats, word))

    def samples(self, count, period=2):
        self.run(model.carrier_word(1, 0, *SAMPLE), period, count)

    def strobes(self, count, period=2):
        self.run(model.carrier_word(1, 1, *SAMPLE), period, count)

    def idle(self, count):
        self.run(0, 1, count)

    def loop(self, steps, count):
        self.steps.append((LOOP, steps, count, 0))

    def core_reset(self):
        self.steps.append((RESET, 0, 0, 0))

    # A check may name counts that the program aims at (started, dropped, cadence, missing, rate), and the
    # generator fails when the model gives others.
    def check(self, after_reset=False, **target):
        self.steps.append((CHECK, int(after_reset), len(self.targets), 0))
        self.targets.append(target)

    def expand(self, check_idle=CHECK_IDLE):
        cycles = []
        checks = []
        reset_cycle = 0
        index = 0
        loop_left = None
        while index < len(self.steps):
            kind, period, repeats, word = self.steps[index]
            if kind == RUN:
                for _ in range(repeats):
                    cycles.append(word)
                    cycles.extend([(0, 0, 0, 0)] * (period - 1))
            elif kind == CHECK:
                checks.append(len(cycles))
                cycles.extend([(0, 0, 0, 0)] * check_idle)
            elif kind == RESET:
                if reset_cycle:
                    raise ValueError("the model takes one core reset")
                reset_cycle = len(cycles)
            elif kind == LOOP:
                loop_left = repeats - 1 if loop_left is None else loop_left - 1
                if loop_left > 0:
                    index -= period
                    continue
                loop_left = None
            index += 1
        return cycles, checks, reset_cycle


# strobes every second cycle after a long idle start one frame in 128 and drop the rest
def strobes_for_dropped(dropped):
    count = dropped
    while count - (count + 127) // 128 < dropped:
        count += 1
    return count


def error_counts_program():
    program = Program()

    # zero after the testbench's core reset, then the first strobe opens framing without an error
    program.check(after_reset=True, started=0, dropped=0, cadence=0, missing=0, rate=0)
    program.idle(LEAD_IN)
    program.strobes(1)

    # rate errors alone: valid in every cycle takes every second transfer
    program.samples(2 * 254, period=1)
    program.check(rate=254)
    program.samples(2, period=1)
    program.check(rate=255)
    program.samples(2 * 40, period=1)
    program.check(rate=255, missing=2)

    # cadence errors alone: the 40 samples of the open region are short of 128
    program.strobes(254)
    program.check(cadence=254, started=3, dropped=252)
    program.strobes(1)
    program.check(cadence=255, started=4)

    # dropped frames wrap past 2^16 while cadence errors hold at 255
    program.strobes(strobes_for_dropped(65535 - 252))
    program.check(cadence=255, dropped=65535)
    program.strobes(4)
    program.check(dropped=2)

    # missing strobes alone: the last strobe's region holds one sample
    program.samples(127 + 128 * 252)
    program.check(missing=254)
    program.samples(128)
    program.check(missing=255)
    program.samples(3 * 128)
    program.check(cadence=255, missing=255, rate=255)

    # core reset in a burst of rate errors with all three counters at 255, the burst ending as rst_core_n rises
    program.samples(100, period=1)
    program.core_reset()
    program.samples(model.RESET_PULSE_CYCLES, period=1)
    program.check(after_reset=True, started=0, dropped=0, cadence=0, missing=0, rate=0)

    # each block: a strobe (a cadence error, except for the first after the reset), a rate error in the next cycle,
    # and 128 samples, the last of which is the region's 129th
    program.idle(LEAD_IN)
    program.strobes(1, period=1)
    program.samples(1, period=1)
    program.samples(128)
    program.loop(3, 254)
    program.strobes(1)
    program.samples(127)
    program.check(cadence=254, missing=254, rate=254)

    # from 254, a missing strobe, a rate error and a cadence error in consecutive cycles, then rate and cadence
    # errors alternating in every cycle
    program.samples(1)
    program.strobes(2 * 16, period=1)
    program.check(cadence=255, missing=255, rate=255)
    program.strobes(1, period=1)
    program.samples(1, period=1)
    program.samples(128)
    program.loop(3, 3)
    program.check(cadence=255, missing=255, rate=255)
    return program


def run_program(program, check_idle=CHECK_IDLE):
    cycles, checks, reset_cycle = program.expand(check_idle)
    checkpoints = list(checks)
    if reset_cycle:
        checkpoints.append(reset_cycle)
    result = model.run_carrier(cycles, None, core_reset_cycle=reset_cycle, checkpoints=checkpoints, spectra=False)
    snapshots = dict(zip(sorted(checkpoints), result.snapshots))
    return [snapshots[cycle] for cycle in checks], snapshots.get(reset_cycle), len(cycles)


def counts_of(frames_word, errors_word):
    return {"started": frames_word & 0xFFFF, "dropped": frames_word >> 16, "cadence": errors_word & 0xFF,
            "missing": (errors_word >> 8) & 0xFF, "rate": errors_word >> 16}


def write_steps(directory):
    program = error_counts_program()
    readings, at_reset, cycles = run_program(program)

    for number, (target, reading) in enumerate(zip(program.targets, readings)):
        counts = counts_of(*reading)
        for name, value in target.items():
            if counts[name] != value:
                raise ValueError(f"check {number}: {name} is {counts[name]}, the program expects {value}")

    # the read just after the reset may still show the copy taken before it, which is the last check's
    reset_check = [step[2] for step in program.steps if step[0] == CHECK and step[1]][-1]
    if at_reset != readings[reset_check - 1]:
        raise ValueError("the counts change between the last check and the core reset")

    lines = []
    for kind, period, repeats, word in program.steps:
        if kind == CHECK:
            frames_word, errors_word = readings[repeats]
            lines.append((kind << 60) | (period << 56) | (errors_word << 32) | frames_word)
        else:
            lines.append((kind << 60) | (period << 56) | (repeats << 32) | word)
    lines.append(END << 60)

    directory.mkdir(parents=True, exist_ok=True)
    write_lines(directory / "steps.hex", [f"{line:016x}" for line in lines])
    return readings, cycles


def main():
    names = sys.argv[1:] or list(CASES) + [PATTERN_FOLDER, STEPS_FOLDER]
    for name in names:
        if name == PATTERN_FOLDER:
            write_pattern(HERE / name)
            print(f"{name}: pattern of {model.PORTS} ports and {LANES} lanes")
            continue
        if name == STEPS_FOLDER:
            readings, cycles = write_steps(HERE / name)
            print(f"{name}: {cycles} cycles, {len(readings)} checks")
            continue
        result = write_case(name, HERE / name)
        unspecified = sum(frame.unspecified for frame in result.frames)
        print(f"{name}: {len(result.frames)} frames ({unspecified} unspecified), "
              f"cadence {result.cadence_errors}, missing {result.missing_strobes}, "
              f"rate {result.rate_errors}, dropped {result.dropped_frames}, "
              f"started {result.frames_started}")


if __name__ == "__main__":
    main()
