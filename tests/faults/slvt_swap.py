#!/usr/bin/env python3
# deliberate test bug: every third RVT cell of the final DEF is swapped to its SLVT twin in place, as a timing repair
# left free to use SLVT would do
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^(\s*- \S+ )(\w+_ASAP7_75t)_R( .*)$")
ASIDE = re.compile(r"(TAPCELL|FILLER|DECAP)")


def main():
    path = Path(sys.argv[1])
    lines = path.read_text().split("\n")
    inside = False
    seen = swapped = 0
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        match = COMPONENT.match(line) if inside else None
        if match and not ASIDE.match(match.group(2)):
            if seen % 3 == 0:
                lines[index] = f"{match.group(1)}{match.group(2)}_SL{match.group(3)}"
                swapped += 1
            seen += 1
    if swapped == 0:
        sys.exit(f"slvt_swap: no RVT cell found in {path}")
    path.write_text("\n".join(lines))
    print(f"slvt_swap: {swapped} of {seen} RVT cells swapped to SLVT in {path}")


if __name__ == "__main__":
    main()
