#!/usr/bin/env python3
import argparse
import re
import sys

REGISTERS = re.compile(r"^registers (\S+)\s+(\S+)\s+(\d+) pins  insertion\s+(-?[0-9.]+) to\s+(-?[0-9.]+) mean\s+(-?[0-9.]+) ps  "
                       r"skew\s+(-?[0-9.]+) ps$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="clock report of the timer, with its registers lines")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--at-most", type=float, required=True, help="skew limit in ps at every corner")
    arguments = parser.parse_args()

    found = {}
    with open(arguments.log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.startswith("registers "):
                continue
            match = REGISTERS.match(line)
            if not match:
                sys.exit(f"clock skew: line not read: {line}")
            corner, clock, pins, low, high, mean, skew = match.groups()
            if clock == arguments.clock:
                found[corner] = (int(pins), float(low), float(high), float(mean), float(skew))

    if not found:
        sys.exit(f"clock skew: no registers line for {arguments.clock} in {arguments.log}")
    misses = 0
    for corner, (pins, low, high, mean, skew) in sorted(found.items()):
        met = skew <= arguments.at_most
        misses += not met
        print(f"clock skew {corner} {arguments.clock}: {skew:.1f} ps over {pins} register pins, insertion {low:.1f} to "
              f"{high:.1f} ps, mean {mean:.1f} ps (at most {arguments.at_most:.0f} ps): {'pass' if met else 'miss'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
