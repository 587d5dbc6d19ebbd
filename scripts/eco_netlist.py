"""Flat gate netlists of hdec with cell functions from Liberty, for the write-back ECO's cone analysis."""

import gzip
import re
from pathlib import Path

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFFHQN|SDFH)x\d")
GATE = re.compile(r"^ICGx")
LATCH = re.compile(r"^(DHL|DLL|DFFL|SDFL|DFFASR)")


def base_cell(name):
    return FLAVOUR.sub("", name)


def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    """Output functions and pin directions by cell name without its flavour."""
    cells = {
        "$assign": {"inputs": ["A"], "outputs": {"Y": "A"}, "buses": set()},
        "$const0": {"inputs": [], "outputs": {"Y": "0"}, "buses": set()},
        "$const1": {"inputs": [], "outputs": {"Y": "1"}, "buses": set()},
    }
    cell_line = re.compile(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)")
    pin_line = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([\w.]+)\"?\s*\)")
    direction_line = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
    function_line = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as text:
            for line in text:
                match = cell_line.match(line)
                if match:
                    name = base_cell(match.group(1))
                    cell = cells.setdefault(name, {"inputs": [], "outputs": {}, "buses": set()})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_line.match(line)
                if match:
                    pin = match.group(2)
                    if match.group(1) == "bus":
                        cell["buses"].add(pin)
                    continue
                match = direction_line.match(line)
                if match and pin is not None:
                    if match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    elif match.group(1) == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    continue
                match = function_line.match(line)
                if match and pin is not None and pin in cell["outputs"]:
                    cell["outputs"][pin] = match.group(1)
    return cells


TOKEN = re.compile(r"\s*(?:(\w+)|(\S))")


def compile_function(text):
    """A Liberty function as a Python expression over the dictionary v, with M the all-ones mask."""
    tokens = [name or symbol for name, symbol in TOKEN.findall(text)]
    names = []
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            result = f"(M^{factor()})"
        elif token == "(":
            result = f"({disjunction()})"
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            result = "0" if token == "0" else "M"
        elif token is not None and re.match(r"\w+$", token):
            if token not in names:
                names.append(token)
            result = f"v[{token!r}]"
        else:
            raise ValueError(f"unexpected {token!r} in function {text!r}")
        while peek() == "'":
            take()
            result = f"(M^{result})"
        return result

    def conjunction():
        result = factor()
        while peek() is not None and (peek() in ("*", "&") or peek() == "!" or peek() == "(" or re.match(r"\w+$", peek())):
            if peek() in ("*", "&"):
                take()
            result = f"({result}&{factor()})"
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"({result}^{conjunction()})"
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result}|{exclusive()})"
        return result

    expression = disjunction()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in function {text!r}")
    return expression, names


class Cell:
    def __init__(self, name, cell_type, pins):
        self.name = name
        self.cell_type = cell_type
        self.pins = pins


IDENT = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


def split_net_list(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        items = []
        body = text[1:-1]
        for item in re.findall(r"\\\S+\s|[^,\s]+", body + " "):
            items.append(clean(item))
        return items
    return [clean(text)]


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.read(path)

    def read(self, path):
        with open(path) as text:
            source = text.read()
        source = re.sub(r"\(\*.*?\*\)", "", source, flags=re.S)
        source = re.sub(r"/\*.*?\*/", "", source, flags=re.S)
        source = re.sub(r"//[^\n]*", "", source)
        module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*)\bendmodule", source, re.S)
        body = module.group(2)
        statements = re.findall(r"(?:[^;\\]|\\\S+\s)*;", body)
        ranges = {}
        for statement in statements:
            statement = statement.strip()
            match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(" + IDENT + r")\s*;", statement)
            if match:
                kind, msb, lsb, name = match.groups()
                name = clean(name)
                if msb is None:
                    bits = [name]
                else:
                    step = -1 if int(msb) >= int(lsb) else 1
                    bits = [f"{name}[{i}]" for i in range(int(msb), int(lsb) + step, step)]
                    ranges[name] = bits
                (self.inputs if kind == "input" else self.outputs).extend(bits)
                continue
            if statement.startswith(("wire", "reg")):
                continue
            if statement.startswith("assign"):
                match = re.match(r"assign\s+(" + IDENT + r"|\S+)\s*=\s*(" + IDENT + r"|\S+)\s*;$", statement)
                if not match:
                    raise ValueError(f"unparsed statement: {statement[:120]}")
                target, source = clean(match.group(1)), clean(match.group(2))
                if source in ("1'b0", "1'h0", "1'b1", "1'h1"):
                    self.cells[f"$assign:{target}"] = Cell(f"$assign:{target}", "$const" + source[-1], {"Y": target})
                else:
                    self.cells[f"$assign:{target}"] = Cell(f"$assign:{target}", "$assign", {"A": source, "Y": target})
                continue
            match = re.match(r"(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)\s*;$", statement, re.S)
            if not match:
                raise ValueError(f"unparsed statement: {statement[:120]}")
            cell_type, name, connections = match.groups()
            cell_type = clean(cell_type)
            name = clean(name)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)", connections):
                nets = split_net_list(net)
                if not nets:
                    continue
                if len(nets) == 1 and not net.strip().startswith("{"):
                    nets = [ranges.get(nets[0], nets)[0]] if nets[0] in ranges and len(ranges[nets[0]]) == 1 else nets
                if len(nets) == 1 and nets[0] in ranges and len(ranges[nets[0]]) > 1:
                    nets = ranges[nets[0]]
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    width = len(nets)
                    for index, bit in enumerate(nets):
                        pins[f"{pin}[{width - 1 - index}]"] = bit
            self.cells[name] = Cell(name, cell_type, pins)
        for cell in self.cells.values():
            for pin, net in cell.pins.items():
                if self.is_output(cell, pin):
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (cell.name, pin)
                else:
                    self.loads.setdefault(net, []).append((cell.name, pin))

    def kind(self, cell):
        base = base_cell(cell.cell_type)
        if FLOP.match(base):
            return "flop"
        if GATE.match(base):
            return "gate"
        if LATCH.match(base):
            return "latch"
        info = self.library.get(base)
        if info is None:
            return "physical"
        if all(function is not None for function in info["outputs"].values()) and info["outputs"]:
            return "logic"
        return "macro"

    def is_output(self, cell, pin):
        base = base_cell(cell.cell_type)
        bare = pin.split("[")[0]
        if FLOP.match(base):
            return bare == "QN"
        if GATE.match(base):
            return bare == "GCLK"
        info = self.library.get(base)
        if info is None:
            return False
        return bare in info["outputs"]
