#!/usr/bin/env python3
# deliberate test bug: the clear pins of the core reset synchronizer are tied off in the routed netlist,
# so the core domain never sees a reset
import sys

from netlist import Netlist

SYNCHRONIZER = r"\\u_reset_core\.clear_stage\[\d\]"


def main():
    netlist = Netlist(sys.argv[1])
    tied = 0
    for cell in netlist.matching(SYNCHRONIZER):
        if "RESETN" in cell.pins:
            tied += netlist.connect(cell, "RESETN", "1'b1")
    if tied != 2:
        sys.exit(f"tie_core_reset: tied {tied} clear pins, not 2")
    netlist.write()
    print(f"tie_core_reset: {tied} clear pins of u_reset_core tied high in {netlist.path}")


if __name__ == "__main__":
    main()
