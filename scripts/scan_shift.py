#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 16
CHECKED_BITS = 96
TIME_LIMIT_S = 1200

statement_pattern = re.compile(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    cells = {}
    aliases = {}
    body = Path(path).read_text()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "module", "endmodule", "inout")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            aliases[net_name(left)] = net_name(right)
            continue
        match = statement_pattern.match(statement)
        if not match:
            sys.exit(f"scan shift: unparsed netlist statement: {statement[:80]}")
        master, name, pins = match.groups()
        cells[net_name(name)] = (master, {pin: net_name(net) for pin, net in pin_pattern.findall(pins) if net})
    return cells, aliases


def kind(master):
    if re.match(r"SDF", master):
        return "scan"
    if re.match(r"(BUF|HB)", master):
        return "buffer"
    if re.match(r"(INV|CKINV)", master):
        return "inverter"
    return "other"


def trace_chains(cells, aliases):
    loads = defaultdict(list)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # a port bit that an assign names is the same net as its right-hand side
    output_nets = {aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]"): chain for chain in range(CHAINS)}

    # scan inputs and scan outputs that a net reaches through buffers and inverters
    def reach(net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in output_nets:
                found.append(("out", output_nets[current], inversions))
            for name, pin in loads[current]:
                master, pins = cells[name]
                if kind(master) == "scan" and pin == "SI":
                    found.append(("flop", name, inversions))
                elif kind(master) in ("buffer", "inverter") and pin == "A" and "Y" in pins:
                    stack.append((pins["Y"], inversions + (kind(master) == "inverter")))
        return found

    def clock_root(name):
        net = cells[name][1].get("CLK")
        for _ in range(64):
            if net is None:
                return "none"
            if net not in drivers:
                return net
            driver, _pin = drivers[net]
            master, pins = cells[driver]
            if master.startswith("ICG"):
                net = pins.get("CLK")
            elif kind(master) in ("buffer", "inverter"):
                net = pins.get("A")
            else:
                return f"{driver} ({master})"
        return "none"

    chains = []
    for chain in range(CHAINS):
        flops = []
        inversions = 0
        problem = None
        ending = None
        net = f"scan_in[{chain}]"
        visited = set()
        while True:
            found = reach(net)
            nexts = [item for item in found if item[0] == "flop"]
            outs = [item for item in found if item[0] == "out"]
            if flops and outs:
                if outs[0][1] != chain:
                    problem = f"ends on scan_out[{outs[0][1]}]"
                ending = outs[0]
                inversions += outs[0][2]
                break
            if len(nexts) != 1:
                problem = f"{len(nexts)} scan inputs after {flops[-1] if flops else net}"
                break
            _, flop, path_inversions = nexts[0]
            if flop in visited:
                problem = f"loops back to {flop}"
                break
            visited.add(flop)
            flops.append(flop)
            inversions += path_inversions + 1
            net = cells[flop][1].get("QN") or cells[flop][1].get("Q")
            if cells[flop][1].get("Q"):
                inversions -= 1
            if net is None:
                problem = f"{flop} drives nothing"
                break
        clocks = sorted({clock_root(flop) for flop in flops})
        if problem is None and ending is None:
            problem = "no scan output"
        chains.append({"flops": flops, "inverted": inversions % 2 == 1, "clocks": clocks, "problem": problem})
    return chains


def read_report(path):
    lengths = {}
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit():
            lengths[int(fields[0])] = int(fields[2])
    return lengths


def main():
    parser = argparse.ArgumentParser(description="The command after -- runs the shift bench on the netlist and is "
                                     "given +pattern=FILE +cycles=N.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", help="chain report of the stitching stage, compared with the netlist")
    parser.add_argument("--work", default="build/checks/scan_shift")
    split = sys.argv.index("--") if "--" in sys.argv else len(sys.argv)
    arguments = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        sys.exit("scan shift: no simulation command")

    cells, aliases = read_netlist(arguments.netlist)
    chains = trace_chains(cells, aliases)
    report = read_report(arguments.chains) if arguments.chains else {}

    # stimulus
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + CHECKED_BITS + 2
    generator = random.Random(20261222)
    pattern = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    pattern_file = work / "pattern.hex"
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            word = sum(pattern[chain][cycle] << chain for chain in range(CHAINS))
            handle.write(f"{word:04x}\n")

    try:
        run = subprocess.run(command + [f"+pattern={pattern_file}", f"+cycles={cycles}"], capture_output=True,
                             text=True, timeout=TIME_LIMIT_S)
        output = run.stdout + run.stderr
        status = run.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output = ""
        status = f"not run ({error})"
    (work / "simulation.log").write_text(output)

    seen = {}
    done = False
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "SHIFT" and fields[1].isdigit() and len(fields[2]) == CHAINS:
            seen[int(fields[1])] = fields[2][::-1]
        elif line.strip() == "SHIFT DONE":
            done = True

    misses = 0
    if status != 0 or not done or len(seen) != cycles:
        print(f"scan shift simulation: exit {status}, {len(seen)} of {cycles} cycles, "
              f"{'ended' if done else 'no end line'}: miss")
        misses += 1

    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        clocks = ",".join(chain["clocks"]) or "none"
        notes = []
        if chain["problem"]:
            notes.append(chain["problem"])
        if len(chain["clocks"]) > 1:
            notes.append("more than one clock")
        if report and report.get(index) != length:
            notes.append(f"report gives {report.get(index)}")
        matched = 0
        for bit in range(CHECKED_BITS):
            expected = pattern[index][bit] ^ chain["inverted"]
            got = seen.get(bit + length, "x" * CHAINS)[index]
            matched += got == str(expected)
        if matched != CHECKED_BITS:
            notes.append(f"{CHECKED_BITS - matched} bits wrong")

        # From an unknown start the output must stay unknown until exactly the chain length.
        unknown = [cycle for cycle in range(cycles) if seen.get(cycle, "x" * CHAINS)[index] not in "01"]
        first_known = max(unknown) + 1 if unknown else 0
        if first_known != length:
            notes.append(f"first known output after {first_known} shifts")
        verdict = "miss" if notes or length == 0 else "pass"
        misses += verdict == "miss"
        polarity = "inverted" if chain["inverted"] else "true"
        print(f"scan chain {index} {clocks}: {length} flops, {polarity}, known after {first_known} shifts, "
              f"{matched} of {CHECKED_BITS} bits{' (' + '; '.join(notes) + ')' if notes else ''}: {verdict}")

    flops = sum(len(chain["flops"]) for chain in chains)
    scan_cells = sum(1 for master, _pins in cells.values() if kind(master) == "scan")
    if flops != scan_cells:
        print(f"scan flops on chains: {flops} of {scan_cells}: miss")
        misses += 1
    else:
        print(f"scan flops on chains: {flops} of {scan_cells}: pass")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
