#!/usr/bin/env python3
import subprocess
import sys

CORE_GROUPS = ["elem_valid", "elem_frame", "elem_data"]
APB_GROUPS = ["apb_pready", "apb_pslverr", "apb_prdata"]
PHASES = {
    "core_alone_from_x": ("with the core reset alone from X", CORE_GROUPS),
    "apb_alone_from_x": ("with the APB reset alone from X", APB_GROUPS),
    "both_resets": ("with both resets", CORE_GROUPS + APB_GROUPS),
    "after_both_resets": ("after both resets", CORE_GROUPS + APB_GROUPS),
    "running": ("running", CORE_GROUPS + APB_GROUPS),
    "core_reset": ("in a core reset", CORE_GROUPS + APB_GROUPS),
    "after_core_reset": ("after a core reset", CORE_GROUPS + APB_GROUPS),
    "apb_reset": ("in an APB reset", CORE_GROUPS + APB_GROUPS),
    "after_apb_reset": ("after an APB reset", CORE_GROUPS + APB_GROUPS),
}
STARTS = ["core", "apb"]
TIME_LIMIT_S = 1200


def main():
    command = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else []
    if not command:
        sys.exit("usage: reset_x.py -- SIMULATION COMMAND")

    # one run for each reset that starts alone from X, the counts of the later phases added up
    counts = {}
    misses = 0
    for start in STARTS:
        try:
            run = subprocess.run(command + [f"+first={start}"], capture_output=True, text=True, timeout=TIME_LIMIT_S)
            output = run.stdout + run.stderr
            status = run.returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            output = ""
            status = f"not run ({error})"

        done = False
        for line in output.splitlines():
            fields = line.split()
            if fields[:2] == ["CONTROL", "DONE"]:
                done = True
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
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
