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
MISPLACED_SHOWN = 20
TIME_LIMIT_S = 1200
FIRST_STAGE = re.compile(r"_sync\.meta")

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


def read_order(path):
    order = {chain: {"flops": [], "out": None} for chain in range(CHAINS)}
    if not Path(path).is_file():
        sys.exit(f"scan shift: no chain order in {path}")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "position", "instance", "polarity"]:
        sys.exit(f"scan shift: {path} has no chain order header")
    for line in lines[1:]:
        fields = line.split()
        if (len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or int(fields[0]) >= CHAINS
                or fields[3] not in ("true", "inverted")):
            sys.exit(f"scan shift: unparsed chain order line: {line}")
        chain, position, name, polarity = int(fields[0]), int(fields[1]), fields[2], fields[3] == "inverted"
        entry = order[chain]
        if entry["out"] is not None or position != len(entry["flops"]):
            sys.exit(f"scan shift: chain order line out of sequence: {line}")
        if name == f"scan_out[{chain}]":
            entry["out"] = polarity
        else:
            entry["flops"].append((name, polarity))
    for chain, entry in order.items():
        if entry["out"] is None:
            sys.exit(f"scan shift: chain {chain} has no scan output in {path}")
    return order


def write_probe(path, order, cells):
    lines = ["module scan_shift_probe;", "", "  function automatic void show(int cycle);"]
    for chain in range(CHAINS):
        bits = []
        for name, _polarity in order[chain]["flops"]:
            bits.append(f"scan_shift_tb.dut.\\{name} .QN" if "QN" in cells.get(name, ("", {}))[1] else "1'bz")
        lines.append(f"    $display(\"STATE %0d {chain} %b\", cycle, {{{', '.join(bits)}}});")
    lines += ["  endfunction", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="The command after -- runs the shift bench on the netlist and is "
                                     "given +pattern=FILE +cycles=N +first_read=N and the flop probe.")
    parser.add_argument("netlist")
    parser.add_argument("--order", required=True, help="chain order traced from the layout database")
    parser.add_argument("--record", required=True, help="chain order as the stitching stage recorded it")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--longest", type=int, required=True, help="flops in the longest chain allowed")
    parser.add_argument("--spread", type=int, help="flops by which the chains of one clock may differ in length")
    split = sys.argv.index("--") if "--" in sys.argv else len(sys.argv)
    arguments = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        sys.exit("scan shift: no simulation command")

    cells, aliases = read_netlist(arguments.netlist)
    chains = trace_chains(cells, aliases)
    order = read_order(arguments.order)
    record = read_order(arguments.record)

    # stimulus
    lengths = [len(chain["flops"]) for chain in chains]
    lengths += [len(entry["flops"]) for source in (order, record) for entry in source.values()]
    longest = max(lengths)
    cycles = longest + CHECKED_BITS + 2
    reads = range(longest, cycles)
    generator = random.Random(20261222)
    pattern = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    pattern_file = work / "pattern.hex"
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            word = sum(pattern[chain][cycle] << chain for chain in range(CHAINS))
            handle.write(f"{word:04x}\n")

    # The bits a flop holds over the reads name its position, so they must differ from every other position's,
    # inverted or not.
    def held(chain, position, inverted):
        return "".join(str(pattern[chain][cycle - 1 - position] ^ inverted) for cycle in reads)

    positions = {}
    for chain, entry in record.items():
        for position in range(len(entry["flops"])):
            positions[held(chain, position, 0)] = (chain, position)
    signatures_distinct = len(positions) == sum(len(entry["flops"]) for entry in record.values()) and not any(
        held_bits.translate(str.maketrans("01", "10")) in positions for held_bits in positions)

    probe_file = work / "scan_probe.sv"
    write_probe(probe_file, record, cells)
    try:
        run = subprocess.run(command + [str(probe_file), f"+pattern={pattern_file}", f"+cycles={cycles}",
                                        f"+first_read={longest}"], capture_output=True, text=True,
                             timeout=TIME_LIMIT_S)
        output = run.stdout + run.stderr
        status = run.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output = ""
        status = f"not run ({error})"
    (work / "simulation.log").write_text(output)

    seen = {}
    states = defaultdict(dict)
    done = False
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "SHIFT" and fields[1].isdigit() and len(fields[2]) == CHAINS:
            seen[int(fields[1])] = fields[2][::-1]
        elif len(fields) == 4 and fields[0] == "STATE" and fields[1].isdigit() and fields[2].isdigit():
            states[int(fields[1])][int(fields[2])] = fields[3]
        elif line.strip() == "SHIFT DONE":
            done = True

    misses = 0
    if status != 0 or not done or len(seen) != cycles:
        print(f"scan shift simulation: exit {status}, {len(seen)} of {cycles} cycles, "
              f"{'ended' if done else 'no end line'}: miss")
        misses += 1
    if not signatures_distinct:
        print("scan shift pattern: two positions hold the same bits: miss")
        misses += 1

    # The record is the reference, and the layout and the netlist drawn from it must both follow it.
    misplaced = []
    lengths_by_clock = defaultdict(list)
    for index, chain in enumerate(chains):
        reference = record[index]
        layout = order[index]
        length = len(reference["flops"])
        clocks = ",".join(chain["clocks"]) or "none"
        notes = []
        if chain["problem"]:
            notes.append(chain["problem"])
        if len(chain["clocks"]) > 1:
            notes.append("more than one clock")
        if reference["flops"] and FIRST_STAGE.search(reference["flops"][-1][0]):
            notes.append(f"ends on the synchronizer stage {reference['flops'][-1][0]}")
        recorded_names = [name for name, _polarity in reference["flops"]]
        layout_names = [name for name, _polarity in layout["flops"]]
        for view, names in (("layout", layout_names), ("netlist", chain["flops"])):
            if names != recorded_names:
                differs = next((position for position, pair in enumerate(zip(names, recorded_names))
                                if pair[0] != pair[1]), min(len(names), len(recorded_names)))
                notes.append(f"{view} has {len(names)} flops and leaves the record at position {differs}")
        longest_view = max(len(recorded_names), len(layout_names), len(chain["flops"]))
        lengths_by_clock[clocks].append(longest_view)
        if longest_view > arguments.longest:
            notes.append(f"longer than {arguments.longest} flops")
        polarities_differ = layout["flops"] != reference["flops"] or layout["out"] != reference["out"]
        if layout_names == recorded_names and polarities_differ:
            notes.append("layout polarity differs from the record")

        # each flop against the bits of its recorded position
        in_place = 0
        for position, (name, inverted) in enumerate(reference["flops"]):
            expected = held(index, position, 1 - inverted)
            got = "".join(states[cycle].get(index, "")[position:position + 1] or "x" for cycle in reads)
            if got == expected:
                in_place += 1
                continue
            # the pattern bits that a position holds, as seen at QN through either polarity
            source = positions.get(got) or positions.get(got.translate(str.maketrans("01", "10")))
            if source:
                found = "chain {} position {}".format(*source)
            elif set(got) <= {"0", "1"}:
                found = "no chain position"
            else:
                found = f"unknown values in {sum(bit not in '01' for bit in got)} of {len(got)} reads"
            misplaced.append(f"scan flop {name} (chain {index} position {position} in the record) holds the bits "
                             f"of {found}: miss")
        if in_place != length:
            notes.append(f"{length - in_place} flops out of place")

        matched = 0
        for bit in range(CHECKED_BITS):
            expected = pattern[index][bit] ^ reference["out"]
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
        polarity = "inverted" if reference["out"] else "true"
        print(f"scan chain {index} {clocks}: {length} flops (at most {arguments.longest}), {polarity}, "
              f"known after {first_known} shifts, {matched} of {CHECKED_BITS} bits, "
              f"{in_place} of {length} flops in place{' (' + '; '.join(notes) + ')' if notes else ''}: {verdict}")

    # Only a base layout is held to the spread, since an ECO puts its new flops where it can.
    if arguments.spread is not None:
        for clocks, lengths in sorted(lengths_by_clock.items()):
            spread = max(lengths) - min(lengths)
            verdict = "pass" if spread <= arguments.spread else "miss"
            misses += verdict == "miss"
            chains_named = f"{len(lengths)} chains" if len(lengths) > 1 else "one chain"
            print(f"scan chains of {clocks}: shortest {min(lengths)}, longest {max(lengths)} flops in {chains_named}, "
                  f"spread {spread} (at most {arguments.spread}): {verdict}")

    for line in misplaced[:MISPLACED_SHOWN]:
        print(line)
    if len(misplaced) > MISPLACED_SHOWN:
        print(f"scan flops out of place: {len(misplaced) - MISPLACED_SHOWN} more: miss")
    misses += len(misplaced)

    flops = sum(len(chain["flops"]) for chain in chains)
    layout_flops = sum(len(entry["flops"]) for entry in order.values())
    recorded_flops = sum(len(entry["flops"]) for entry in record.values())
    scan_cells = sum(1 for master, _pins in cells.values() if kind(master) == "scan")
    verdict = "pass" if flops == scan_cells == layout_flops == recorded_flops else "miss"
    misses += verdict == "miss"
    print(f"scan flops on chains: {flops} of {scan_cells} in the netlist, {layout_flops} in the layout, "
          f"{recorded_flops} in the record: {verdict}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
