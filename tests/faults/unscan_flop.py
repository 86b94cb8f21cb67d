#!/usr/bin/env python3
# deliberate test bug: one stitched scan flop is swapped back to its non-scan twin in the routed netlist,
# as a cell swap without the scan pins would leave it, so its chain is cut there
import re
import sys

from netlist import Netlist

FLOP = r"\\u_crossbar\.elem_valid\[3\]"


def main():
    netlist = Netlist(sys.argv[1])
    flops = [cell for cell in netlist.matching(FLOP) if re.match(r"SDFHx\d_ASAP7_75t_\w+$", cell.master)]
    if len(flops) != 1:
        sys.exit(f"unscan_flop: {len(flops)} flops matched, not 1")
    flop = flops[0]
    drive = int(flop.master[len("SDFHx")])
    twin = flop.master.replace(f"SDFHx{drive}", f"DFFHQNx{min(drive, 3)}")
    kept = {pin: net for pin, net in flop.pins.items() if pin not in ("SE", "SI")}
    netlist.replace(flop, twin, kept)
    netlist.write()
    print(f"unscan_flop: {flop.name} {flop.master} -> {twin} in {netlist.path}")


if __name__ == "__main__":
    main()
