#!/usr/bin/env python3
import argparse
import re
import sys

REGISTERS = re.compile(r"^registers (\S+)\s+(\S+)\s+(\d+) pins  insertion\s+(-?[0-9.]+) to\s+(-?[0-9.]+) mean\s+(-?[0-9.]+) ps  "
                       r"skew\s+(-?[0-9.]+) ps$")
MACRO = re.compile(r"^macro\s+(\S+)\s+(\S+)\s+(\S+/\S+)\s+insertion\s+(-?[0-9.]+) ps\s+[-+][0-9.]+ ps "
                   r"from the registers' mean  slew\s+[0-9.]+ ps\s+[-+][0-9.]+ ps from the mean of its \d+ "
                   r"launching registers$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="clock report of the timer, with its registers lines")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--at-most", type=float, required=True, help="skew limit in ps at every corner")
    parser.add_argument("--macros", type=int, metavar="PINS",
                        help="count this many macro clock pins in the skew together with the register clock pins")
    parser.add_argument("--corners", nargs="+", default=[], help="corners that the report must give")
    arguments = parser.parse_args()

    found = {}
    macros = {}
    with open(arguments.log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("registers "):
                match = REGISTERS.match(line)
                if not match:
                    sys.exit(f"clock skew: line not read: {line}")
                corner, clock, pins, low, high, mean, skew = match.groups()
                if clock == arguments.clock:
                    found[corner] = (int(pins), float(low), float(high), float(mean), float(skew))
            elif arguments.macros is not None and line.startswith("macro ") and not line.startswith("macro inputs "):
                match = MACRO.match(line)
                if not match:
                    sys.exit(f"clock skew: line not read: {line}")
                corner, clock, pin, insertion = match.groups()
                if clock == arguments.clock:
                    macros.setdefault(corner, {})[pin] = float(insertion)

    if not found:
        sys.exit(f"clock skew: no registers line for {arguments.clock} in {arguments.log}")
    misses = 0
    for corner in arguments.corners:
        if corner not in found:
            print(f"clock skew {corner} {arguments.clock}: no registers line in {arguments.log}: miss")
            misses += 1
    for corner, (pins, low, high, mean, skew) in sorted(found.items()):
        counted = f"{pins} register pins"
        if arguments.macros is not None:
            if len(macros.get(corner, {})) != arguments.macros:
                print(f"clock skew {corner} {arguments.clock}: {len(macros.get(corner, {}))} macro clock pins in "
                      f"{arguments.log}, not {arguments.macros}: miss")
                misses += 1
                continue
            # The registers' skew is taken as reported, and widened where a macro pin lies outside their range.
            earliest = min(macros[corner].values())
            latest = max(macros[corner].values())
            skew += max(0.0, low - earliest) + max(0.0, latest - high)
            low = min(low, earliest)
            high = max(high, latest)
            counted += f" and {len(macros[corner])} macro clock pins"
        met = skew <= arguments.at_most
        misses += not met
        print(f"clock skew {corner} {arguments.clock}: {skew:.1f} ps over {counted}, insertion {low:.1f} to "
              f"{high:.1f} ps, mean {mean:.1f} ps (at most {arguments.at_most:.0f} ps): {'pass' if met else 'miss'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
