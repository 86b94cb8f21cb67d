#!/usr/bin/env python3
# deliberate test bug: the reset term of one element port's valid register is tied to its inactive level in the
# routed netlist, so that register follows the stage before it and stays unknown for the first cycle of a reset
import sys

from netlist import Netlist

FLOP = r"\\u_crossbar\.elem_valid\[3\]"
STAGE = r"\\u_crossbar\.port_valid\[3\]"
# the level of the other input that lets the stage before through
PASSING = {"NOR2": "1'b0", "OR2": "1'b0", "AND2": "1'b1", "NAND2": "1'b1"}


def main():
    netlist = Netlist(sys.argv[1])
    flops = netlist.matching(FLOP, "SDF")
    stages = netlist.matching(STAGE, "SDF")
    if len(flops) != 1 or len(stages) != 1:
        sys.exit(f"untie_port_reset: {len(flops)} port registers and {len(stages)} stages before them, not 1 each")
    data = flops[0].pins["D"]
    stage_output = stages[0].pins["QN"]

    gate = netlist.driver(data)
    if gate is None or gate.pins.get("Y") != data:
        sys.exit(f"untie_port_reset: no gate drives {data}")
    level = next((value for prefix, value in PASSING.items() if gate.master.startswith(prefix + "x")), None)
    inputs = [(pin, net) for pin, net in gate.pins.items() if pin != "Y"]
    others = [pin for pin, net in inputs if net != stage_output]
    if level is None or len(inputs) != 2 or len(others) != 1:
        sys.exit(f"untie_port_reset: {gate.master} with inputs {inputs} is not a reset gate on {stage_output}")
    netlist.connect(gate, others[0], level)
    netlist.write()
    print(f"untie_port_reset: {gate.master} pin {others[0]} before u_crossbar.elem_valid[3] tied to {level} in "
          f"{netlist.path}")


if __name__ == "__main__":
    main()
