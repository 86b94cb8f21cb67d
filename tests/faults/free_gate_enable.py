#!/usr/bin/env python3
# deliberate test bug: the core reset term in front of the register that enables the first reorder macro's write
# clock gate is tied to its running level in the netlist, on copies of the cells that it shares with other logic, so
# after a core reset from X the register is cleared one cycle late and the gated write clock is unknown for a cycle
import re
import sys

from netlist import Netlist

FLOP = r"\\u_reorder\.ram_wen\[0\]"
RESET_STAGE = r"\\u_reset_core\.hold_stage\[1\]"
BUFFER = r"(BUF|HB|INV)"
# the input level that decides a gate's output, and that output
CONTROLLING = {"NAND": (0, 1), "AND": (0, 0), "NOR": (1, 0), "OR": (1, 1)}


def main():
    netlist = Netlist(sys.argv[1])

    # nets of the core's synchronized reset, with their level while the core runs
    stages = netlist.matching(RESET_STAGE)
    if len(stages) != 1:
        sys.exit(f"free_gate_enable: {len(stages)} last stages of the core reset synchronizer, not 1")
    running_level = {stages[0].pins["QN"]: 0}
    frontier = list(running_level)
    while frontier:
        net = frontier.pop()
        for name, _pin in netlist.loads[net]:
            cell = netlist.cells[name]
            output = cell.pins.get("Y")
            if output is None or output in running_level:
                continue
            gate = re.match(r"(NAND|AND|NOR|OR)\d+x", cell.master)
            if re.match(r"(BUF|HB)", cell.master):
                running_level[output] = running_level[net]
            elif re.match(r"INV", cell.master):
                running_level[output] = 1 - running_level[net]
            elif gate and CONTROLLING[gate.group(1)][0] == running_level[net]:
                running_level[output] = CONTROLLING[gate.group(1)][1]
            else:
                continue
            frontier.append(output)

    # the cells from the register's data pin back to the first one with a reset term, through buffers and inverters
    flops = [cell for cell in netlist.matching(FLOP) if "D" in cell.pins and "CLK" in cell.pins]
    if len(flops) != 1:
        sys.exit(f"free_gate_enable: {len(flops)} registers matched, not 1")
    flop = flops[0]
    path = []
    net = flop.pins["D"]
    while True:
        cell = netlist.driver(net)
        if cell is None or cell.pins.get("Y") != net:
            sys.exit(f"free_gate_enable: no gate drives {net} in front of {flop.name}")
        path.append(cell)
        resets = reset_pins(cell, running_level)
        if resets:
            break
        if not re.match(BUFFER, cell.master) or "A" not in cell.pins:
            sys.exit(f"free_gate_enable: {cell.master} {cell.name} in front of {flop.name} takes no reset term")
        net = cell.pins["A"]

    # Each cell on the path that drives other logic too is replaced on the path by a copy of its own, so that only
    # the register leaves the reset.
    consumer, pin = flop, "D"
    copies = []
    for cell in path:
        own = private(netlist, cell, consumer, pin)
        copies += [own.name] if own is not cell else []
        consumer, pin = own, "A"
    tied = []
    for pin, net in reset_pins(consumer, running_level):
        netlist.connect(consumer, pin, f"1'b{running_level[net]}")
        tied.append(f"{consumer.name}/{pin}")
    netlist.write()
    copied = f" (copies {', '.join(copies)})" if copies else ""
    print(f"free_gate_enable: {', '.join(tied)}{copied} tied to the running level in front of {flop.name} "
          f"in {netlist.path}")


def reset_pins(cell, running_level):
    if re.match(r"(BUF|HB|INV|SDF|DFF)", cell.master):
        return []
    return [(pin, net) for pin, net in cell.pins.items() if pin != "Y" and net in running_level]


# the cell itself if it drives nothing but the consumer's pin, or else a copy that does
def private(netlist, cell, consumer, pin):
    output = cell.pins["Y"]
    if netlist.loads[output] == [(consumer.name, pin)]:
        return cell
    name = "free_gate_enable_" + re.sub(r"\W", "", cell.name).strip("_")
    net = f"{name}_y"
    copy = netlist.add(cell.master, name, {**cell.pins, "Y": net}, [net])
    netlist.connect(consumer, pin, net)
    return copy


if __name__ == "__main__":
    main()
