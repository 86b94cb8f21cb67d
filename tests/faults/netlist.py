import re
import sys
from collections import defaultdict
from pathlib import Path

STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATIONS = ("module", "input", "output", "wire", "assign")
OUTPUTS = ("Y", "QN", "Q", "H", "L", "CON", "SN")


class Cell:
    def __init__(self, index, master, name, pins):
        self.index = index
        self.master = master
        self.name = name
        self.pins = pins


def connection(pin, net):
    # an escaped name ends at white space, so one is kept before the closing parenthesis
    return f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"


# a flat netlist as the router writes it, split at every semicolon
class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.statements = self.path.read_text().split(";")
        self.wires = []
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        for index, statement in enumerate(self.statements):
            match = STATEMENT.match(statement)
            if match and match.group(1) not in DECLARATIONS:
                self.enter(Cell(index, match.group(1), match.group(2), dict(PIN.findall(match.group(3)))))

    def enter(self, cell):
        self.cells[cell.name] = cell
        for pin, net in cell.pins.items():
            if not net:
                continue
            if pin in OUTPUTS:
                self.drivers[net] = cell.name
            else:
                self.loads[net].append((cell.name, pin))

    def matching(self, pattern, master=""):
        return [cell for name, cell in self.cells.items() if re.match(pattern, name) and cell.master.startswith(master)]

    def driver(self, net):
        name = self.drivers.get(net)
        return self.cells[name] if name else None

    def indent(self, cell):
        return re.match(r"\s*", self.statements[cell.index]).group(0)

    # text in the parentheses of one pin, which the cell must have exactly once
    def connect(self, cell, pin, text):
        statement, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", lambda _match: f".{pin}({text})",
                                   self.statements[cell.index])
        if count != 1:
            sys.exit(f"{self.path}: pin {pin} of {cell.name} found {count} times, not once")
        self.statements[cell.index] = statement
        old = cell.pins.get(pin)
        if old and (cell.name, pin) in self.loads[old]:
            self.loads[old].remove((cell.name, pin))
        cell.pins[pin] = text.strip()
        if cell.pins[pin] and not text.startswith("1'b"):
            self.loads[cell.pins[pin]].append((cell.name, pin))
        return count

    # the cell written anew on one line
    def replace(self, cell, master, pins):
        text = ", ".join(connection(pin, net) for pin, net in pins.items())
        self.statements[cell.index] = f"{self.indent(cell)}{master} {cell.name} ({text})"

    # a new cell ahead of endmodule, with the new nets that it drives
    def add(self, master, name, pins, wires=()):
        text = ", ".join(connection(pin, net) for pin, net in pins.items())
        self.statements.insert(len(self.statements) - 1, f"\n  {master} {name} ({text})")
        self.wires.extend(wires)
        cell = Cell(len(self.statements) - 2, master, name, dict(pins))
        self.enter(cell)
        return cell

    def write(self):
        # new nets are declared ahead of the first wire, after the port declarations
        statements = list(self.statements)
        if self.wires:
            first = next(index for index, statement in enumerate(statements) if statement.split()[:1] == ["wire"])
            statements[first] = "".join(f"\n  wire {wire};" for wire in self.wires) + statements[first]
        self.path.write_text(";".join(statements))
        self.path.with_suffix(".sim.v").unlink(missing_ok=True)
