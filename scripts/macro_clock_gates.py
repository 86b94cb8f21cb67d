#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# each gated clock pin with the macro's enable pin that must also enable its gate
GATED = {
    "u_input_buffer.u_ram.u_macro/clk": "ce_in",
    "u_weight_gen.u_slope_table.u_ram.u_macro/clk": "ce_in",
    "u_reorder.u_ram0.u_macro/wclk": "wen_in",
    "u_reorder.u_ram0.u_macro/rclk": "ren_in",
    "u_reorder.u_ram1.u_macro/wclk": "wen_in",
    "u_reorder.u_ram1.u_macro/rclk": "ren_in",
}
# the FFT's delays are accessed in every cycle and stay on the ungated clock
UNGATED = re.compile(r"u_fft\.u_stage[123]\.\S*u_delay\.u_macro/[rw]clk$")
DELAY_PINS = 6
CLOCK = "clk_core"
TEST_ENABLE = "scan_en"

GATE = re.compile(r"ICG")
BUFFER = re.compile(r"(CK)?BUF|HB\d")
INVERTER = re.compile(r"(CK)?INV")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
DECLARATIONS = {"module", "input", "output", "inout", "wire", "endmodule"}
STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# clock pins and pin directions of each macro from its Liberty
def read_liberty(path):
    text = Path(path).read_text()
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not cell:
        sys.exit(f"macro clock gates: no cell in {path}")
    clocks = set()
    outputs = set()
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[match.end():index]
        # attributes of the pin itself, ahead of its first inner group
        own = body.split("{")[0]
        if re.search(r"\bclock\s*:\s*true\b", own):
            clocks.add(match.group(2))
        if re.search(r"\bdirection\s*:\s*output\b", own):
            outputs.add(match.group(2))
    return cell.group(1), clocks, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat netlist of the block")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of every macro master")
    arguments = parser.parse_args()

    macro_masters = {}
    for path in arguments.liberty:
        if not Path(path).is_file():
            sys.exit(f"macro clock gates: no Liberty {path}")
        master, clocks, outputs = read_liberty(path)
        if not clocks:
            sys.exit(f"macro clock gates: no clock pin in {path}")
        macro_masters[master] = (clocks, outputs)
    if not Path(arguments.netlist).is_file():
        sys.exit(f"macro clock gates: no netlist {arguments.netlist}")

    # cells, the driver of each net and its loads
    netlist = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(arguments.netlist).read_text(), flags=re.S)
    inputs = set()
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    for statement in netlist.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "assign":
            sys.exit(f"macro clock gates: assign statements are not read: {' '.join(words)}")
        if words[0] == "input":
            inputs.update(plain(name.strip(",")) for name in words[1:] if not name.startswith("["))
        if words[0] in DECLARATIONS:
            continue
        match = STATEMENT.match(statement)
        if not match:
            sys.exit(f"macro clock gates: statement not read: {' '.join(words)[:200]}")
        master, name = match.group(1), plain(match.group(2))
        pins = {pin: [plain(net) for net in re.split(r"\s*,\s*", nets.strip("{} ")) if net]
                for pin, nets in PIN.findall(match.group(3))}
        cells[name] = (master, pins)
        outputs = macro_masters[master][1] if master in macro_masters else CELL_OUTPUTS
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs:
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    def net_of(cell, pin):
        nets = cells[cell][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    # The source of a net through buffers and inverters: the net reached, the cells passed, the inversions among
    # them, and the cell that ends the walk where a net does not come from an input port.
    def source(net):
        passed = 0
        inversions = 0
        while net in drivers:
            cell = drivers[net][0]
            master = cells[cell][0]
            if not (BUFFER.match(master) or INVERTER.match(master)) or net_of(cell, "A") is None:
                return net, passed, inversions, cell
            passed += 1
            inversions += bool(INVERTER.match(master))
            net = net_of(cell, "A")
        return net, passed, inversions, None

    def from_port(net, port):
        reached, passed, inversions, cell = source(net)
        cells_passed = f"{passed} buffer{'' if passed == 1 else 's'}"
        if cell is not None:
            return False, f"{cells[cell][0]} {cell} after {cells_passed}"
        if reached != port or port not in inputs or inversions % 2:
            return False, f"{reached} through {cells_passed} and inverters, not {port}"
        return True, f"{port} through {cells_passed}"

    # every clock pin of every macro
    clock_pins = {}
    macros = 0
    for name, (master, pins) in sorted(cells.items()):
        if master not in macro_masters:
            continue
        macros += 1
        for pin in sorted(macro_masters[master][0]):
            clock_pins[f"{name}/{pin}"] = (name, pin, net_of(name, pin))

    misses = 0
    gated = 0
    ungated = 0
    for pin_name, (macro, pin, net) in clock_pins.items():
        faults = []
        # The tree builder may put a clock buffer between a gate and its pin, so the gate is looked for behind
        # buffers and inverters, each of which must drive nothing else.
        chain = []
        walk = net
        inversions = 0
        while walk in drivers:
            cell = drivers[walk][0]
            master = cells[cell][0]
            if not (BUFFER.match(master) or INVERTER.match(master)) or net_of(cell, "A") is None:
                break
            chain.append(walk)
            inversions += bool(INVERTER.match(master))
            walk = net_of(cell, "A")
        driver = drivers.get(walk) if walk else None
        gate = driver[0] if driver and GATE.match(cells[driver[0]][0]) else None
        if gate is None:
            driver = drivers.get(net) if net else None
        if pin_name in GATED:
            if gate is None:
                faults.append("no clock gate drives the pin")
                if driver:
                    text = f"driven by {cells[driver[0]][0]} {driver[0]}"
                else:
                    text = f"on the {'port' if net in inputs else 'undriven net'} {net}"
            else:
                enable_pin = GATED[pin_name]
                enable = net_of(macro, enable_pin)
                shared = [name for name in chain[1:] + [walk] if len(loads[name]) != 1]
                if loads[net] != [(macro, pin)] or shared:
                    faults.append("the gate's clock reaches other pins too")
                if inversions % 2:
                    faults.append("the gate's clock reaches the pin inverted")
                if enable is None or net_of(gate, "ENA") != enable:
                    faults.append(f"its enable {net_of(gate, 'ENA')} is not the net {enable} of {enable_pin}")
                test_ok, test_text = from_port(net_of(gate, "SE"), TEST_ENABLE)
                if not test_ok:
                    faults.append(f"its test enable comes from {test_text}")
                clock_ok, clock_text = from_port(net_of(gate, "CLK"), CLOCK)
                if not clock_ok:
                    faults.append(f"its clock comes from {clock_text}")
                buffers = f" through {len(chain)} buffer{'' if len(chain) == 1 else 's'}" if chain else ""
                text = (f"gated by {gate} ({cells[gate][0]}){buffers}, enable {enable_pin} on {enable}, "
                        f"test enable from {test_text}, clock from {clock_text}")
            gated += not faults
        elif UNGATED.search(pin_name):
            clock_ok, clock_text = from_port(net, CLOCK) if net else (False, "no net")
            if not clock_ok:
                faults.append(f"not on the ungated {CLOCK}")
            text = f"clock from {clock_text}"
            ungated += not faults
        else:
            faults.append("neither one of the six gated pins nor an FFT delay's")
            text = "unexpected macro clock pin"
        misses += bool(faults)
        verdict = f"miss ({'; '.join(faults)})" if faults else "pass"
        print(f"{pin_name:<50} {text}: {verdict}")

    for pin_name in sorted(set(GATED) - set(clock_pins)):
        print(f"{pin_name:<50} not found in the netlist: miss")
        misses += 1

    verdict = "pass" if not misses and gated == len(GATED) and ungated == DELAY_PINS else "miss"
    print(f"macro clock gates: {len(clock_pins)} clock pins of {macros} macros, {gated} of {len(GATED)} gated as "
          f"required, {ungated} of {DELAY_PINS} FFT delay pins ungated in {arguments.netlist}: {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
