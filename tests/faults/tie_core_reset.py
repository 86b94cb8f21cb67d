#!/usr/bin/env python3
# deliberate test bug: the clear pins of the core reset synchronizer are tied off in the routed netlist,
# so the core domain never sees a reset
import re
import sys
from pathlib import Path

SYNCHRONIZER = re.compile(r"^\s*\S+\s+\\u_reset_core\.clear_stage\[\d\]\S*\s*\(")


def main():
    netlist = Path(sys.argv[1])
    statements = netlist.read_text().split(";")
    tied = 0
    for index, statement in enumerate(statements):
        if SYNCHRONIZER.match(statement):
            statements[index], count = re.subn(r"\.RESETN\([^()]*\)", ".RESETN(1'b1)", statement)
            tied += count
    if tied != 2:
        sys.exit(f"tie_core_reset: tied {tied} clear pins, not 2")
    netlist.write_text(";".join(statements))
    netlist.with_suffix(".sim.v").unlink(missing_ok=True)
    print(f"tie_core_reset: {tied} clear pins of u_reset_core tied high in {netlist}")


if __name__ == "__main__":
    main()
