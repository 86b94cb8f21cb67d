#!/usr/bin/env python3
# deliberate test bug: the core reset terms in the next-state logic of the reorder's waiting flag are tied to their
# inactive level in the routed netlist, on copies of the gates that the flag shares with other logic, so the flag
# alone stays out of reset, a frame that waits for its read start when a core reset comes is still read out after
# it, and no port shows that while every port is disabled
import re
import sys

from netlist import Netlist

WAITING = r"\\u_reorder\.waiting\$"
RESET_STAGE = r"\\u_reset_core\.hold_stage\[1\]"
# the input level that decides a gate's output, and that output
CONTROLLING = {"NAND": (0, 1), "AND": (0, 0), "NOR": (1, 0), "OR": (1, 1)}


def main():
    netlist = Netlist(sys.argv[1])

    # Nets that carry the core's synchronized reset, with their level while the core runs. The synchronizer's last
    # stage gives it at QN, and a gate follows it where its running level decides the gate's output, as in the
    # gate with the scan mode term.
    stages = netlist.matching(RESET_STAGE)
    if len(stages) != 1:
        sys.exit(f"keep_reorder_wait: {len(stages)} last stages of the core reset synchronizer, not 1")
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

    # every reset pin of the gate in front of the flag and of the gates in front of that one
    flops = netlist.matching(WAITING, "SDF")
    if len(flops) != 1:
        sys.exit(f"keep_reorder_wait: {len(flops)} waiting flags, not 1")
    flag = flops[0]
    first = netlist.driver(flag.pins["D"])
    paths = reset_paths(netlist, [first], running_level)
    if not paths:
        sys.exit(f"keep_reorder_wait: no reset pin in front of {flag.name}")

    # A cell on a path that drives other logic too is replaced on the path by a copy of its own, and only the
    # path's cells are tied, so the flag alone leaves the reset.
    first = private(netlist, first, flag, "D")
    tied = []
    copies = [first.name] if first.name.startswith("keep_reorder_wait") else []
    for path in paths:
        consumer = first
        for cell in reversed(path[:-1]):
            pin = next(pin for pin, net in consumer.pins.items() if pin != "Y" and net == cell.pins["Y"])
            consumer = private(netlist, cell, consumer, pin)
            copies += [consumer.name] if consumer is not cell else []
        for pin, net in gate_with_reset(consumer, running_level):
            netlist.connect(consumer, pin, f"1'b{running_level[net]}")
            tied.append(f"{consumer.name}/{pin}")
    netlist.write()
    copied = f" (copies {', '.join(copies)})" if copies else ""
    print(f"keep_reorder_wait: {', '.join(tied)}{copied} tied to the running level in front of {flag.name} "
          f"in {netlist.path}")


# Every path from a gate that takes a reset term to the flag's first gate, through the flag's next-state logic up to
# the flops. Repair may put buffers, inverters and further gates between them, so the search goes on through all
# of them and stops only at flops and at the reset nets themselves.
def reset_paths(netlist, path, running_level):
    cell = path[0]
    found = [path] if gate_with_reset(cell, running_level) else []
    for pin, net in cell.pins.items():
        if pin == "Y" or net in running_level:
            continue
        driver = netlist.driver(net)
        if driver is None or driver in path or re.match(r"(SDF|DFF)", driver.master):
            continue
        found += reset_paths(netlist, [driver] + path, running_level)
    return found


def gate_with_reset(cell, running_level):
    if re.match(r"(BUF|HB|INV|SDF|DFF)", cell.master):
        return []
    return [(pin, net) for pin, net in cell.pins.items() if pin != "Y" and net in running_level]


# the cell itself if it drives nothing but the consumer's pin, or else a copy that does
def private(netlist, cell, consumer, pin):
    output = cell.pins["Y"]
    if netlist.loads[output] == [(consumer.name, pin)]:
        return cell
    name = "keep_reorder_wait_" + re.sub(r"\W", "", cell.name).strip("_")
    net = f"{name}_y"
    copy = netlist.add(cell.master, name, {**cell.pins, "Y": net}, [net])
    netlist.connect(consumer, pin, net)
    return copy


if __name__ == "__main__":
    main()
