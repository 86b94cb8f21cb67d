#!/usr/bin/env python3
# deliberate test bug: one stitched scan flop is swapped back to its non-scan twin in the routed netlist,
# as a cell swap without the scan pins would leave it, so its chain is cut there
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^(\s*)(SDFHx(\d)_ASAP7_75t_\w+)\s+(\\u_crossbar\.elem_valid\[3\]\S*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    netlist = Path(sys.argv[1])
    statements = netlist.read_text().split(";")
    swapped = []
    for index, statement in enumerate(statements):
        match = FLOP.match(statement)
        if not match:
            continue
        indent, master, drive, name, pins = match.groups()
        kept = [f".{pin}({net})" for pin, net in PIN.findall(pins) if pin not in ("SE", "SI")]
        twin = master.replace(f"SDFHx{drive}", f"DFFHQNx{min(int(drive), 3)}")
        statements[index] = f"{indent}{twin} {name} ({', '.join(kept)})"
        swapped.append(f"{name} {master} -> {twin}")
    if len(swapped) != 1:
        sys.exit(f"unscan_flop: {len(swapped)} flops matched, not 1")
    netlist.write_text(";".join(statements))
    netlist.with_suffix(".sim.v").unlink(missing_ok=True)
    print(f"unscan_flop: {swapped[0]} in {netlist}")


if __name__ == "__main__":
    main()
