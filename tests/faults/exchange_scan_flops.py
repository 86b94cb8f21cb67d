#!/usr/bin/env python3
# deliberate test bug: two scan flops at the same position of chains 2 and 9 trade places in the routed netlist,
# as a stitch that mixed up two instances would leave them, so every chain keeps its length and its ends
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = (2, 9)
POSITION = 100
STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def main():
    netlist = Path(sys.argv[1])
    statements = netlist.read_text().split(";")
    cells = {}
    loads = defaultdict(list)
    for index, statement in enumerate(statements):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        master, name = match.group(1), match.group(2)
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3)) if net}
        cells[name] = (index, master, pins)
        for pin, net in pins.items():
            if pin not in ("Y", "QN"):
                loads[net].append((name, pin))

    # the flop whose scan input a net reaches through buffers and inverters
    def next_flop(net):
        found = []
        stack = [net]
        while stack:
            current = stack.pop()
            for name, pin in loads[current]:
                master, pins = cells[name][1:]
                if master.startswith("SDF") and pin == "SI":
                    found.append(name)
                elif re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A":
                    stack.append(pins["Y"])
        if len(found) != 1:
            sys.exit(f"exchange_scan_flops: {len(found)} scan inputs on {net}")
        return found[0]

    pairs = []
    for chain in CHAINS:
        flop = next_flop(f"scan_in[{chain}]")
        for _ in range(POSITION):
            flop = next_flop(cells[flop][2]["QN"])
        pairs.append((flop, next_flop(cells[flop][2]["QN"])))

    # Each flop takes the other's scan input, and each successor the other's, so the two trade positions.
    (first, first_next), (second, second_next) = pairs
    for left, right in ((first, second), (first_next, second_next)):
        left_net, right_net = cells[left][2]["SI"], cells[right][2]["SI"]
        for name, old, new in ((left, left_net, right_net), (right, right_net, left_net)):
            index = cells[name][0]
            statements[index], count = re.subn(r"\.SI\(\s*" + re.escape(old) + r"\s*\)", f".SI({new} )",
                                               statements[index])
            if count != 1:
                sys.exit(f"exchange_scan_flops: scan input of {name} not found")
    netlist.write_text(";".join(statements))
    netlist.with_suffix(".sim.v").unlink(missing_ok=True)
    print(f"exchange_scan_flops: {first} (chain {CHAINS[0]}) and {second} (chain {CHAINS[1]}) exchanged at "
          f"position {POSITION} in {netlist}")


if __name__ == "__main__":
    main()
