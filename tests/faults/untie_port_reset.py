#!/usr/bin/env python3
# deliberate test bug: the reset term of one element port's valid register is tied to its inactive level in the
# routed netlist, so that register follows the stage before it and stays unknown for the first cycle of a reset
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^\s*SDF\w+\s+\\u_crossbar\.elem_valid\[3\]\S*\s*\(")
STAGE = re.compile(r"^\s*SDF\w+\s+\\u_crossbar\.port_valid\[3\]\S*\s*\(")
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
# the level of the other input that lets the stage before through
PASSING = {"NOR2": "1'b0", "OR2": "1'b0", "AND2": "1'b1", "NAND2": "1'b1"}


def main():
    netlist = Path(sys.argv[1])
    statements = netlist.read_text().split(";")
    flops = [statement for statement in statements if FLOP.match(statement)]
    stages = [statement for statement in statements if STAGE.match(statement)]
    if len(flops) != 1 or len(stages) != 1:
        sys.exit(f"untie_port_reset: {len(flops)} port registers and {len(stages)} stages before them, not 1 each")
    data = dict(PIN.findall(flops[0]))["D"]
    stage_output = dict(PIN.findall(stages[0]))["QN"]

    gates = [index for index, statement in enumerate(statements)
             if re.search(r"\.Y\(\s*" + re.escape(data) + r"\s*\)", statement)]
    if len(gates) != 1:
        sys.exit(f"untie_port_reset: {len(gates)} drivers of {data}")
    gate = statements[gates[0]]
    master = gate.split()[0]
    level = next((value for prefix, value in PASSING.items() if master.startswith(prefix + "x")), None)
    inputs = [(pin, net) for pin, net in PIN.findall(gate) if pin != "Y"]
    others = [pin for pin, net in inputs if net != stage_output]
    if level is None or len(inputs) != 2 or len(others) != 1:
        sys.exit(f"untie_port_reset: {master} with inputs {inputs} is not a reset gate on {stage_output}")
    statements[gates[0]] = re.sub(r"\." + others[0] + r"\([^()]*\)", f".{others[0]}({level})", gate)
    netlist.write_text(";".join(statements))
    netlist.with_suffix(".sim.v").unlink(missing_ok=True)
    print(f"untie_port_reset: {master} pin {others[0]} before u_crossbar.elem_valid[3] tied to {level} in {netlist}")


if __name__ == "__main__":
    main()
