#!/usr/bin/env python3
import subprocess
import sys

OUTPUTS = ["elem_valid", "elem_frame", "apb_pready", "apb_pslverr"]
TIME_LIMIT_S = 1200


def main():
    command = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else []
    if not command:
        sys.exit("usage: reset_x.py -- SIMULATION COMMAND")
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT_S)
        output = run.stdout + run.stderr
        status = run.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output = ""
        status = f"not run ({error})"

    counts = {}
    done = False
    for line in output.splitlines():
        fields = line.split()
        if fields[:2] == ["CONTROL", "DONE"]:
            done = True
        elif len(fields) == 4 and fields[0] == "CONTROL" and fields[2].isdigit() and fields[3].isdigit():
            counts[fields[1]] = (int(fields[2]), int(fields[3]))

    misses = 0
    if status != 0 or not done:
        print(f"reset simulation: exit {status}, {'ended' if done else 'no end line'}: miss")
        print("\n".join(output.splitlines()[-20:]))
        misses += 1
    for name in OUTPUTS:
        if name not in counts:
            print(f"{name} after reset: no figure: miss")
            misses += 1
            continue
        unknown, samples = counts[name]
        verdict = "pass" if unknown == 0 and samples > 0 else "miss"
        misses += verdict == "miss"
        print(f"{name} after reset: unknown in {unknown} of {samples} cycles: {verdict}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
