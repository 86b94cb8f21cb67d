#!/usr/bin/env python3
import argparse
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORE_GROUPS = ["elem_valid", "elem_frame", "elem_data"]
APB_GROUPS = ["apb_pready", "apb_pslverr", "apb_prdata"]
ALL_GROUPS = CORE_GROUPS + APB_GROUPS
PHASES = {
    "core_alone_from_x": ("with the core reset alone from X", CORE_GROUPS),
    "apb_alone_from_x": ("with the APB reset alone from X", APB_GROUPS),
    "both_resets": ("with both resets", ALL_GROUPS),
    "after_both_resets": ("after both resets", ALL_GROUPS),
    "running": ("running", ALL_GROUPS),
}
KINDS = {"core_reset": "a core reset", "apb_reset": "an APB reset", "both_resets": "both resets"}
POINTS = {"boundary": "at a frame boundary", "mid_frame": "in mid-frame", "group_read": "at a group read"}
for kind, kind_text in KINDS.items():
    for point, point_text in POINTS.items():
        PHASES[f"{kind}_{point}"] = (f"in {kind_text} {point_text}", ALL_GROUPS)
        PHASES[f"after_{kind}_{point}"] = (f"after {kind_text} {point_text}", ALL_GROUPS)

# phases in which the enabled ports must show frames, so that their judgement is not an idle one, and in which the
# data of every valid bin must be known
FRAME_PHASES = ["after_both_resets", "running"] + [f"after_{kind}_{point}" for kind in KINDS for point in POINTS]
# phases after a core reset, with the phase of the reset itself
CORE_RESET_PHASES = {"after_both_resets": ["both_resets", "after_both_resets"]}
for kind in ("core_reset", "both_resets"):
    for point in POINTS:
        CORE_RESET_PHASES[f"after_{kind}_{point}"] = [f"{kind}_{point}", f"after_{kind}_{point}"]
# The macro clock pins that a clock gate may stop are judged from the falling edge after the first core reset acts,
# so every phase has figures of them but the APB reset alone from X.
GATED_PINS = ["u_input_buffer.u_ram.u_macro/clk", "u_weight_gen.u_slope_table.u_ram.u_macro/clk",
              "u_reorder.u_ram0.u_macro/wclk", "u_reorder.u_ram0.u_macro/rclk", "u_reorder.u_ram1.u_macro/wclk",
              "u_reorder.u_ram1.u_macro/rclk"]
GATED_PHASES = [phase for phase in PHASES if phase != "apb_alone_from_x"]
STARTS = ["core", "apb"]
TIME_LIMIT_S = 1200


def main():
    split = sys.argv.index("--") if "--" in sys.argv else len(sys.argv)
    parser = argparse.ArgumentParser(description="The command after -- runs the reset bench on the netlist and is "
                                     "given +first=core or +first=apb and +carrier=FILE.")
    parser.add_argument("--carrier", required=True, help="carrier vectors, one word a core cycle")
    arguments = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        sys.exit("usage: reset_x.py --carrier FILE -- SIMULATION COMMAND")
    if not Path(arguments.carrier).is_file():
        sys.exit(f"reset check: no carrier vectors in {arguments.carrier}")

    # one run for each reset that starts alone from X, side by side, the counts of the later phases added up
    def simulate(start):
        try:
            run = subprocess.run(command + [f"+first={start}", f"+carrier={arguments.carrier}"], capture_output=True,
                                 text=True, timeout=TIME_LIMIT_S)
            return run.stdout + run.stderr, run.returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            return "", f"not run ({error})"

    with ThreadPoolExecutor(len(STARTS)) as pool:
        runs = list(pool.map(simulate, STARTS))

    counts = {}
    frames = {}
    early = {}
    misses = 0
    for start, (output, status) in zip(STARTS, runs):
        done = False
        for line in output.splitlines():
            fields = line.split()
            if fields[:2] == ["CONTROL", "DONE"]:
                done = True
            elif fields[:2] == ["CONTROL", "MISS"]:
                print(f"reset simulation from the {start} reset: {' '.join(fields[2:])}: miss")
                misses += 1
            elif len(fields) == 4 and fields[0] == "CONTROL" and fields[2] == "frames" and fields[3].isdigit():
                frames[fields[1]] = frames.get(fields[1], 0) + int(fields[3])
            elif len(fields) == 4 and fields[0] == "CONTROL" and fields[2] == "early" and fields[3].isdigit():
                early[fields[1]] = early.get(fields[1], 0) + int(fields[3])
            elif len(fields) == 6 and fields[0] == "CONTROL" and all(field.isdigit() for field in fields[3:]):
                previous = counts.get((fields[1], fields[2]), (0, 0, 0))
                counts[fields[1], fields[2]] = tuple(old + int(new) for old, new in zip(previous, fields[3:]))
        if status != 0 or not done:
            print(f"reset simulation from the {start} reset: exit {status}, "
                  f"{'ended' if done else 'no end line'}: miss")
            print("\n".join(output.splitlines()[-20:]))
            misses += 1

    for phase, (text, groups) in PHASES.items():
        for group in groups:
            if (phase, group) not in counts:
                print(f"{group} {text}: no figure: miss")
                misses += 1
                continue
            unknown, wrong, samples = counts[phase, group]
            verdict = "pass" if unknown == 0 and wrong == 0 and samples > 0 else "miss"
            misses += verdict == "miss"
            print(f"{group} {text}: unknown in {unknown}, wrong in {wrong} of {samples} cycles: {verdict}")

    for phase in FRAME_PHASES:
        if (phase, "elem_data_valid") not in counts:
            print(f"elem_data of valid bins {PHASES[phase][0]}: no figure: miss")
            misses += 1
            continue
        unknown, _wrong, samples = counts[phase, "elem_data_valid"]
        verdict = "pass" if unknown == 0 and samples > 0 else "miss"
        misses += verdict == "miss"
        print(f"elem_data of valid bins {PHASES[phase][0]}: unknown in {unknown} of {samples} cycles: {verdict}")

    for phase in GATED_PHASES:
        text = f"macro clock pins {PHASES[phase][0]}"
        if any((phase, pin) not in counts for pin in GATED_PINS):
            print(f"{text}: no figure: miss")
            misses += 1
            continue
        unknown = {pin: counts[phase, pin][0] for pin in GATED_PINS if counts[phase, pin][0]}
        samples = [counts[phase, pin][2] for pin in GATED_PINS]
        verdict = "pass" if not unknown and min(samples) > 0 else "miss"
        misses += verdict == "miss"
        named = "".join(f", {pin} in {count}" for pin, count in unknown.items())
        print(f"{text}: unknown in {sum(unknown.values())} of {sum(samples)} samples at the {len(GATED_PINS)} pins "
              f"of the input buffer, slope table and reorder{named}: {verdict}")

    for phase in FRAME_PHASES:
        shown = frames.get(phase, 0)
        verdict = "pass" if shown > 0 else "miss"
        misses += verdict == "miss"
        print(f"frames at the enabled ports {PHASES[phase][0]}: {shown}: {verdict}")

    # A frame of a strobe taken before a core reset must not be read out after it.
    for phase, parts in CORE_RESET_PHASES.items():
        if any(part not in early for part in parts):
            print(f"frames read out {PHASES[phase][0]} from strobes before it: no figure: miss")
            misses += 1
            continue
        stale = sum(early[part] for part in parts)
        verdict = "pass" if stale == 0 else "miss"
        misses += verdict == "miss"
        print(f"frames read out {PHASES[phase][0]} from strobes before it: {stale}: {verdict}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
