#!/usr/bin/env python3
# deliberate test bug: two scan flops at the same position of chains 2 and 9 trade places in the routed netlist,
# as a stitch that mixed up two instances would leave them, so every chain keeps its length and its ends
import re
import sys

from netlist import Netlist

CHAINS = (2, 9)
POSITION = 100


def main():
    netlist = Netlist(sys.argv[1])

    # the flop whose scan input a net reaches through buffers and inverters
    def next_flop(net):
        found = []
        stack = [net]
        while stack:
            current = stack.pop()
            for name, pin in netlist.loads[current]:
                cell = netlist.cells[name]
                if cell.master.startswith("SDF") and pin == "SI":
                    found.append(cell)
                elif re.match(r"(BUF|HB|INV|CKINV)", cell.master) and pin == "A":
                    stack.append(cell.pins["Y"])
        if len(found) != 1:
            sys.exit(f"exchange_scan_flops: {len(found)} scan inputs on {net}")
        return found[0]

    pairs = []
    for chain in CHAINS:
        flop = next_flop(f"scan_in[{chain}]")
        for _ in range(POSITION):
            flop = next_flop(flop.pins["QN"])
        pairs.append((flop, next_flop(flop.pins["QN"])))

    # Each flop takes the other's scan input, and each successor the other's, so the two trade positions.
    (first, first_next), (second, second_next) = pairs
    for left, right in ((first, second), (first_next, second_next)):
        left_net, right_net = left.pins["SI"], right.pins["SI"]
        for cell, new in ((left, right_net), (right, left_net)):
            netlist.connect(cell, "SI", f"{new} ")
    netlist.write()
    print(f"exchange_scan_flops: {first.name} (chain {CHAINS[0]}) and {second.name} (chain {CHAINS[1]}) exchanged at "
          f"position {POSITION} in {netlist.path}")


if __name__ == "__main__":
    main()
