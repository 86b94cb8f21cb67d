#!/usr/bin/env python3
# deliberate test bug: the second reorder macro's read clock pin is taken off its clock gate, and any buffer behind
# it, onto the net that clocks the gate, so that macro's reads are clocked in every cycle as in release 3.0
import sys

from netlist import Netlist

MACRO = r"\\u_reorder\.u_ram1\.u_macro$"
GATE = r"\\u_reorder\.u_ram1\.u_read_gate\.u_icg$"


def main():
    netlist = Netlist(sys.argv[1])
    macros = netlist.matching(MACRO, "fakeregfile")
    gates = netlist.matching(GATE, "ICG")
    if len(macros) != 1 or len(gates) != 1:
        sys.exit(f"bypass_macro_gate: {len(macros)} macros and {len(gates)} gates matched, not 1 each")
    macro, gate = macros[0], gates[0]
    netlist.connect(macro, "rclk", gate.pins["CLK"] + (" " if gate.pins["CLK"].startswith("\\") else ""))
    netlist.write()
    print(f"bypass_macro_gate: {macro.name}/rclk taken from {gate.name} onto its clock {gate.pins['CLK']} in "
          f"{netlist.path}")


if __name__ == "__main__":
    main()
