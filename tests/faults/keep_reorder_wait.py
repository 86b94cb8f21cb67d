#!/usr/bin/env python3
# deliberate test bug: the core reset terms in the next-state logic of the reorder's waiting flag are tied to their
# inactive level in the routed netlist, so a frame that waits for its read start when a core reset comes is still
# read out after it, and no port shows that while every port is disabled
import re
import sys
from collections import defaultdict
from pathlib import Path

STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = ("Y", "QN", "Q", "H", "L")
WAITING = re.compile(r"\\u_reorder\.waiting\$")
RESET_STAGE = re.compile(r"\\u_reset_core\.hold_stage\[1\]")


def main():
    netlist = Path(sys.argv[1])
    statements = netlist.read_text().split(";")
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    for index, statement in enumerate(statements):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        master, name = match.group(1), match.group(2)
        pins = dict(PIN.findall(match.group(3)))
        cells[name] = (index, master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    # Nets that carry the core's synchronized reset, with their level while the core runs. The synchronizer's last
    # stage gives it inverted at QN, and a NAND with the scan mode term gives it back true.
    stages = [name for name in cells if RESET_STAGE.match(name)]
    if len(stages) != 1:
        sys.exit(f"keep_reorder_wait: {len(stages)} last stages of the core reset synchronizer, not 1")
    running_level = {cells[stages[0]][2]["QN"]: 0}
    frontier = list(running_level)
    while frontier:
        net = frontier.pop()
        for name, _pin in loads[net]:
            master, pins = cells[name][1:]
            output = pins.get("Y")
            if output is None or output in running_level:
                continue
            if re.match(r"(BUF|HB)", master):
                running_level[output] = running_level[net]
            elif re.match(r"INV", master) or (master.startswith("NAND2") and running_level[net] == 0):
                running_level[output] = 1 - running_level[net]
            else:
                continue
            frontier.append(output)

    # every reset pin of the gate in front of the flag and of the gates in front of that one
    flops = [name for name, (_index, master, _pins) in cells.items()
             if WAITING.match(name) and master.startswith("SDF")]
    if len(flops) != 1:
        sys.exit(f"keep_reorder_wait: {len(flops)} waiting flags, not 1")
    first = drivers[cells[flops[0]][2]["D"]]
    inputs = [net for pin, net in cells[first][2].items() if pin not in OUTPUTS and net in drivers]
    tied = tie_reset_pins([first] + [drivers[net] for net in inputs], cells, statements, running_level)

    # Repair may put buffers and inverters between the gates, so the search goes on through them where the gates
    # next to the flag take no reset term.
    if not tied:
        gates = []
        for net in inputs:
            while net in drivers and re.match(r"(BUF|HB|INV)", cells[drivers[net]][1]):
                pins = cells[drivers[net]][2]
                net = pins.get("A")
            if net in drivers:
                gates.append(drivers[net])
        tied = tie_reset_pins(gates, cells, statements, running_level)
    if not tied:
        sys.exit(f"keep_reorder_wait: no reset pin in front of {flops[0]}")
    netlist.write_text(";".join(statements))
    netlist.with_suffix(".sim.v").unlink(missing_ok=True)
    print(f"keep_reorder_wait: {', '.join(tied)} tied to the running level in front of {flops[0]} in {netlist}")


def tie_reset_pins(gates, cells, statements, running_level):
    tied = []
    for name in dict.fromkeys(gates):
        index, master, pins = cells[name]
        if re.match(r"(BUF|HB|INV|SDF|DFF)", master):
            continue
        for pin, net in pins.items():
            if pin not in OUTPUTS and net in running_level:
                statements[index], count = re.subn(r"\." + pin + r"\(\s*" + re.escape(net) + r"\s*\)",
                                                   f".{pin}(1'b{running_level[net]})", statements[index])
                if count != 1:
                    sys.exit(f"keep_reorder_wait: pin {pin} of {name} not found")
                tied.append(f"{name}/{pin}")
    return tied


if __name__ == "__main__":
    main()
