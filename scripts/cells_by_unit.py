#!/usr/bin/env python3
"""Synthesized cells and cell area by RTL unit, as a reStructuredText table."""

import argparse
import gzip
import json
import os
import random
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
WIDTH = 4096
MASK = (1 << WIDTH) - 1
AREA_TOLERANCE = 0.01
BRACE = re.compile(r"[{}]")

# the flow's synthesis script runs unchanged inside this wrapper, which keeps each cell's instance path. The
# mapping passes carry the src attribute and nothing else, so the path is written into src right after
# flattening. synth's coarse steps are replayed by hand to put that flatten exactly where synth's own one runs.
# The netlist before ABC is written as RTLIL, because write_json sorts the design in place and ABC then maps
# it differently. Any other change of the result shows up in the comparison with the reference netlist.
WRAPPER = """\
set flow_script {flow_script}
set ::env(SYNTH_SCRIPT) $flow_script

proc tag_scopes {{}} {{
  set top $::env(DESIGN_NAME)
  foreach item [split [yosys tee -q -s result.string select -list $top/a:scopename $top/t:* %i] "\\n"] {{
    if {{$item eq ""}} continue
    set name [string range $item [string length $top/] end]
    rtlil::set_attr -string $top $name src "@[rtlil::get_attr -string $top $name scopename]"
  }}
}}

proc synth {{args}} {{
  if {{"-flatten" ni $args}} {{
    yosys synth {{*}}$args
    return
  }}
  yosys hierarchy -check
  yosys proc
  yosys check
  yosys flatten -scopename
  tag_scopes
  yosys setattr -unset scopename
  yosys opt_expr
  yosys opt_clean
  yosys check
  yosys opt -nodffe -nosdff
  if {{"-nofsm" ni $args}} {{
    yosys fsm
  }}
  yosys opt
  yosys wreduce
  yosys peepopt
  yosys opt_clean
  yosys alumacc
  yosys share
  yosys opt
  yosys memory -nomap
  yosys opt_clean
}}

proc abc {{args}} {{
  yosys write_rtlil $::env(RESULTS_DIR)/pre_abc.rtlil
  yosys abc {{*}}$args
}}

source $flow_script
yosys write_json $::env(RESULTS_DIR)/1_2_yosys.json
"""

GATES = {
    "$_BUF_": lambda p: p["A"],
    "$_NOT_": lambda p: MASK ^ p["A"],
    "$_AND_": lambda p: p["A"] & p["B"],
    "$_NAND_": lambda p: MASK ^ (p["A"] & p["B"]),
    "$_OR_": lambda p: p["A"] | p["B"],
    "$_NOR_": lambda p: MASK ^ (p["A"] | p["B"]),
    "$_XOR_": lambda p: p["A"] ^ p["B"],
    "$_XNOR_": lambda p: MASK ^ p["A"] ^ p["B"],
    "$_ANDNOT_": lambda p: p["A"] & (MASK ^ p["B"]),
    "$_ORNOT_": lambda p: p["A"] | (MASK ^ p["B"]),
    "$_MUX_": lambda p: (p["A"] & (MASK ^ p["S"])) | (p["B"] & p["S"]),
    "$_NMUX_": lambda p: MASK ^ ((p["A"] & (MASK ^ p["S"])) | (p["B"] & p["S"])),
    "$_AOI3_": lambda p: MASK ^ ((p["A"] & p["B"]) | p["C"]),
    "$_OAI3_": lambda p: MASK ^ ((p["A"] | p["B"]) & p["C"]),
    "$_AOI4_": lambda p: MASK ^ ((p["A"] & p["B"]) | (p["C"] & p["D"])),
    "$_OAI4_": lambda p: MASK ^ ((p["A"] | p["B"]) & (p["C"] | p["D"])),
}

# rows in data-flow order: instance pattern, label, module, and whether each instance has a row of its own
ROWS = [
    (r"u_ingress", "Ingress", "hdec_ingress", False),
    (r"u_dispatch", "Dispatcher", "hdec_dispatch", False),
    (r"u_blocked", "Blocked store", "hdec_blocked", False),
    (r"g_lane\[(\d+)\]", "Lane", "hdec_lane", True),
    (r"u_table_mgr", "Table manager", "hdec_table_mgr", False),
    (r"u_xbar", "Crossbar", "hdec_xbar", False),
    (r"g_bank\[(\d+)\]", "Data banks", "hdec_bank", False),
    (r"u_static", "Static tables", "hdec_static", False),
    (r"u_egress", "Egress", "hdec_egress", False),
    (r"u_ring", "Ring node", "hdec_ring", False),
    (r"u_regs", "Registers", "hdec_regs", False),
    (r"u_(?:core|ring)_reset_sync", "Reset synchronizers", "hdec_reset_sync", False),
    (r"top", "Top level", "hdec", False),
]


class Failure(Exception):
    pass


# liberty

def liberty_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()'*+^&|]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise Failure(f"unbalanced function {text!r}")
            value = inner
        elif token == "1":
            value = "MASK"
        elif token == "0":
            value = "0"
        else:
            value = f"p[{token!r}]"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() not in (None, ")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    result = disjunction()
    if position != len(tokens):
        raise Failure(f"cannot read function {text!r}")
    return eval(f"lambda p: {result}", {"MASK": MASK})


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            depth = 1
            for brace in BRACE.finditer(text, match.end()):
                depth += 1 if brace[0] == "{" else -1
                if not depth:
                    break
            body = text[match.end():brace.start()]
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
                if re.search(r"direction\s*:\s*\"?output", pin[2]):
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin[2])
                    functions[pin[1]] = function[1] if function else None
            sequential = re.search(r"\b(ff|latch|statetable|memory)\s*\(|clock_gating_integrated_cell", body)
            combinational = bool(functions) and not sequential and all(functions.values())
            cells[match[1]] = {
                "area": float(area[1]) if area else 0.0,
                "macro": str(Path(path).name).startswith("fake"),
                "functions": {pin: liberty_expression(function) for pin, function in functions.items()}
                if combinational else None,
            }
    return cells


def library_files(build):
    result = subprocess.run(
        ["make", "--no-print-directory", "-C", str(FLOW_HOME), f"DESIGN_CONFIG={ROOT}/flow/config.mk",
         f"WORK_HOME={build}", "print-LIB_FILES"],
        capture_output=True, text=True, check=True)
    for line in result.stdout.splitlines():
        if line.startswith("LIB_FILES:"):
            return line.split(":", 1)[1].split()
    raise Failure("the flow prints no LIB_FILES")


# netlists

class Netlist:
    def __init__(self, path, library):
        module = json.load(open(path))["modules"]["hdec"]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.library = library
        self.driver = {}
        self.readers = defaultdict(list)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(pin)
                if direction is None:
                    raise Failure(f"{path}: no direction for {cell['type']} pin {pin}")
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.readers[bit].append((name, pin))

    def logic(self, name):
        kind = self.cells[name]["type"]
        if kind in GATES:
            return GATES[kind]
        entry = self.library.get(kind)
        return entry and entry["functions"]

    def simulate(self):
        values = {}

        def source(bit):
            if bit == "1":
                return MASK
            if isinstance(bit, str):
                return 0
            if bit in values:
                return values[bit]
            driver = self.driver.get(bit)
            if driver is None or not self.logic(driver[0]):
                return values.setdefault(bit, start(bit, driver))
            return None

        def start(bit, driver):
            if driver is None:
                for port, entry in self.ports.items():
                    if bit in entry["bits"]:
                        key = f"port/{port}/{entry['bits'].index(bit)}"
                        break
                else:
                    key = f"open/{bit}"
            else:
                key = "/".join(str(part) for part in driver)
            return random.Random(key).getrandbits(WIDTH)

        for bit in list(self.driver) + [bit for entry in self.ports.values() for bit in entry["bits"]]:
            stack = [bit]
            while stack:
                top = stack[-1]
                if not isinstance(top, str) and top in values:
                    stack.pop()
                    continue
                if source(top) is not None:
                    stack.pop()
                    continue
                name = self.driver[top][0]
                cell = self.cells[name]
                inputs = {pin: bits[0] for pin, bits in cell["connections"].items()
                          if cell["port_directions"][pin] == "input"}
                missing = [one for one in inputs.values() if source(one) is None]
                if missing:
                    if len(stack) > 10 * len(self.cells):
                        raise Failure("combinational loop in the netlist")
                    stack.extend(missing)
                    continue
                pins = {pin: source(one) for pin, one in inputs.items()}
                logic = self.logic(name)
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "output":
                        function = logic if callable(logic) else logic[pin]
                        values[bits[0]] = function(pins)
                stack.pop()
        return values


def canonical(value):
    return value ^ MASK if value & 1 else value


def scope_unit(text):
    return text.split(" ")[0].split(".")[0]


def unit_of_name(name):
    return scope_unit(name.lstrip("\\")) if "." in name else None


def label_gates(netlist):
    """Unit of every cell before ABC, from its scope, its name, or the cells around it."""
    units = {}
    for name, cell in netlist.cells.items():
        source = cell["attributes"].get("src", "")
        scopes = {scope_unit(part[1:]) for part in source.split("|") if part.startswith("@")}
        if len(scopes) > 1:
            raise Failure(f"cell {name} has more than one scope: {source}")
        if scopes:
            units[name] = scopes.pop()
        elif not cell.get("hide_name") and unit_of_name(name):
            units[name] = unit_of_name(name)
        elif re.search(r"rtl/hdec\.sv:", source):
            units[name] = "top"

    # cells made by the mapping passes take the unit of the cells they drive, else of their drivers
    def votes(cell, direction, other):
        found = Counter()
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == direction:
                for bit in bits:
                    found.update(units[name] for name in other(bit) if name in units)
        return found

    def readers(bit):
        return [name for name, _ in netlist.readers.get(bit, [])]

    def drivers(bit):
        return [netlist.driver[bit][0]] if bit in netlist.driver else []

    by_drivers = False
    while True:
        changed = False
        for name, cell in netlist.cells.items():
            if name not in units:
                found = votes(cell, "input", drivers) if by_drivers else votes(cell, "output", readers)
                if found:
                    units[name] = found.most_common(1)[0][0]
                    changed = True
        if not changed and by_drivers:
            break
        by_drivers = not changed
    unlabeled = [name for name in netlist.cells if name not in units]
    if unlabeled:
        raise Failure(f"{len(unlabeled)} cells before ABC have no unit, such as {unlabeled[0]}")
    return units


def attribute(before, after):
    """Unit of every cell of the final netlist, and how it was found."""
    before_units = label_gates(before)
    values = before.simulate()
    index = defaultdict(set)
    for bit, (name, _, _) in before.driver.items():
        signature = canonical(values[bit])
        if signature:
            index[signature].add(before_units[name])

    # register, clock gate and macro inputs see the same functions on both sides
    after_values = after.simulate()
    for name, cell in after.cells.items():
        if after.logic(name):
            continue
        if name not in before.cells:
            raise Failure(f"sequential cell {name} is not in the netlist before ABC")
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "input" or re.search(r"clk", pin, re.I):
                continue
            old = before.cells[name]["connections"][pin]
            for new_bit, old_bit in zip(bits, old):
                new_value = after_values.get(new_bit, MASK if new_bit == "1" else 0)
                old_value = values.get(old_bit, MASK if old_bit == "1" else 0)
                if new_value != old_value:
                    raise Failure(f"{name} pin {pin} differs before and after ABC in simulation")

    units, how = {}, {}
    for name, cell in after.cells.items():
        if not after.logic(name):
            units[name], how[name] = before_units[name], "named"
            continue
        if "input" not in cell["port_directions"].values():
            units[name], how[name] = "top", "tie"
            continue
        outputs = [bits[0] for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "output"]
        signatures = [canonical(after_values[bit]) for bit in outputs]
        candidates = set().union(*(index.get(signature, set()) for signature in signatures if signature))
        if len(candidates) == 1:
            units[name], how[name] = candidates.pop(), "matched"
        else:
            how[name] = candidates

    # cells with no single counterpart take the unit of what they drive, preferring their candidates, once every
    # cell they drive has one
    pending = [name for name, found in how.items() if isinstance(found, set)]
    while pending:
        left = []
        for name in pending:
            cell = after.cells[name]
            outputs = [bits[0] for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "output"]
            readers = [reader for bit in outputs for reader, _ in after.readers.get(bit, [])]
            if any(reader not in units for reader in readers):
                left.append(name)
                continue
            votes = Counter(units[reader] for reader in readers)
            if not votes:
                drivers = [after.driver.get(bits[0]) for pin, bits in cell["connections"].items()
                           if cell["port_directions"][pin] == "input"]
                votes = Counter(units.get(driver[0], "top") for driver in drivers if driver)
            preferred = [unit for unit, _ in votes.most_common() if unit in how[name]]
            units[name] = preferred[0] if preferred else votes.most_common(1)[0][0] if votes else "top"
            how[name] = ("shared" if how[name] else "new") + (" across units" if len(votes) > 1 else "")
        if len(left) == len(pending):
            raise Failure(f"{len(left)} logic cells wait on each other, such as {left[0]}")
        pending = left
    return units, how


# reference checks

def instances(path):
    cells = []
    for line in open(path):
        match = re.match(r"\s+([A-Za-z]\w*)\s+(\\\S+|[\w$]+)\s*\(", line)
        if match and match[1] not in ("module", "input", "output", "wire", "inout", "assign"):
            cells.append(match[1])
    return cells


def same_netlist(ours, reference):
    def lines(path):
        return [line for line in open(path) if not re.match(r"\s*\(\*.*\*\)\s*$", line)]

    mine, theirs = lines(ours), lines(reference)
    for number, (one, other) in enumerate(zip(mine, theirs)):
        if one != other:
            raise Failure(f"{ours} differs from {reference} at line {number + 1} (attributes aside):\n"
                          f"  {one.rstrip()}\n  {other.rstrip()}")
    if len(mine) != len(theirs):
        raise Failure(f"{ours} has {len(mine)} lines and {reference} {len(theirs)} (attributes aside)")


def check_totals(count, area, netlist_count, stat_cells, stat_area):
    if not count == netlist_count == stat_cells:
        raise Failure(f"the units hold {count} instances, the netlist {netlist_count} and yosys stat {stat_cells}")
    if abs(area - stat_area) > AREA_TOLERANCE:
        raise Failure(f"the units hold {area:.3f} um2 and yosys stat {stat_area:.3f} um2")


def self_test(reference, work):
    """Every check fails on a damaged copy of the reference."""
    work.mkdir(parents=True, exist_ok=True)
    cells, area = read_stat(reference / "reports" / "synth_stat.txt")
    count = len(instances(reference / "1_2_yosys.v"))
    lines = open(reference / "1_2_yosys.v").readlines()
    first = next(number for number, line in enumerate(lines) if re.match(r"\s+\w+_ASAP7_75t_\w+\s+\S+\s*\($", line))
    last = next(number for number in range(first, len(lines)) if lines[number].strip() == ");")
    damaged = work / "1_2_yosys.v"
    damaged.write_text("".join(lines[:first] + lines[last + 1:]))
    cases = {
        "one cell fewer in the units": lambda: check_totals(count - 1, area, count, cells, area),
        "one cell more in yosys stat": lambda: check_totals(count, area, count, cells + 1, area),
        "0.1 um2 more in the units": lambda: check_totals(count, area + 0.1, count, cells, area),
        "one cell taken out of the netlist": lambda: same_netlist(damaged, reference / "1_2_yosys.v"),
    }
    check_totals(count, area, count, cells, area)
    same_netlist(reference / "1_2_yosys.v", reference / "1_2_yosys.v")
    for name, case in cases.items():
        try:
            case()
        except Failure as error:
            print(f"{name}: fails as it should ({error})".splitlines()[0], file=sys.stderr)
        else:
            raise Failure(f"{name}: passes")
    print(f"{len(cases)} passed, 0 failed")


def read_stat(path):
    text = open(path).read()
    cells = re.search(r"^\s*(\d+)\s+\S+\s+cells\s*$", text, re.M)
    area = re.search(r"Chip area for module '\\hdec':\s*([0-9.]+)", text)
    if not cells or not area:
        raise Failure(f"{path} gives no cell count or chip area")
    return int(cells[1]), float(area[1])


# table

def rows(after, units, library):
    totals = defaultdict(lambda: Counter(cells=0, flops=0, area=0.0, macros=0, macro_area=0.0))
    for name, cell in after.cells.items():
        entry = library[cell["type"]]
        row = totals[units[name]]
        if entry["macro"]:
            row["macros"] += 1
            row["macro_area"] += entry["area"]
        else:
            row["cells"] += 1
            row["area"] += entry["area"]
            row["flops"] += cell["type"].startswith(("DFF", "ASYNC"))
    table = []
    for pattern, label, module, each in ROWS:
        found = sorted((unit for unit in totals if re.fullmatch(pattern, unit)),
                       key=lambda unit: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", unit)])
        if not found:
            raise Failure(f"no cells for {label}")
        members = [(unit, totals.pop(unit)) for unit in found]
        summed = sum((row for _, row in members), Counter())
        if each:
            table += [(f"{label} {re.fullmatch(pattern, unit)[1]}", module, row, True) for unit, row in members]
            table.append((f"{label}s ({len(members)}), total", module, summed, False))
        else:
            table.append((f"{label} ({len(members)})" if len(members) > 1 else label, module, summed, True))
    if totals:
        raise Failure(f"cells of units with no row: {', '.join(sorted(totals))}")
    return table


def rst(table, total):
    def number(value, digits=0):
        return f"{value:,.{digits}f}"

    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 26 20 12 10 12 8 12", "",
             "   * - Unit", "     - Module", "     - Standard cells", "     - Flops", "     - Cell area (um²)",
             "     - Macros", "     - Macro area (um²)"]
    for label, module, row, _ in table + [("Total", "", total, True)]:
        lines += [f"   * - {label}", f"     - ``{module}``" if module else "     -",
                  f"     - {number(row['cells'])}", f"     - {number(row['flops'])}", f"     - {number(row['area'], 1)}",
                  f"     - {number(row['macros'])}" if row["macros"] else "     -",
                  f"     - {number(row['macro_area'])}" if row["macros"] else "     -"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "cells_by_unit",
                        help="folder of the attribution synthesis")
    parser.add_argument("--reference", type=Path, default=ROOT / "build" / "hdec",
                        help="build whose synthesized netlist the table describes")
    parser.add_argument("--synth", action="store_true", help="run the synthesis even if its results exist")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--rst", type=Path, help="write the table here instead of printing it")
    parser.add_argument("--self-test", action="store_true", help="feed every check a damaged copy of the reference")
    arguments = parser.parse_args()
    build = arguments.build.resolve()
    reference = arguments.reference.resolve()
    if arguments.self_test:
        self_test(reference, build / "self_test")
        return 0

    # attribution synthesis
    if arguments.synth or not (build / "1_2_yosys.json").exists():
        build.mkdir(parents=True, exist_ok=True)
        wrapper = build / "keep_scope.tcl"
        wrapper.write_text(WRAPPER.format(flow_script=ROOT / "flow" / "synth.tcl"))
        for stale in ("1_2_yosys.v", "1_2_yosys.json", "pre_abc.rtlil", "pre_abc.json", "1_synth.odb"):
            (build / stale).unlink(missing_ok=True)
        subprocess.run(["make", "-C", str(ROOT), "synth", f"BUILD={build}", f"THREADS={arguments.threads}",
                        f"SYNTH_SCRIPT={wrapper}"], check=True)
    before_json = build / "pre_abc.json"
    if not before_json.exists() or before_json.stat().st_mtime < (build / "pre_abc.rtlil").stat().st_mtime:
        subprocess.run([os.environ.get("YOSYS_EXE", "yosys"), "-q", "-p",
                        f"read_rtlil {build / 'pre_abc.rtlil'}; write_json {before_json}"], check=True)

    # the attribution run must have made the reference netlist
    same_netlist(build / "1_2_yosys.v", reference / "1_2_yosys.v")
    stat_cells, stat_area = read_stat(reference / "reports" / "synth_stat.txt")
    library = read_liberty(library_files(build))
    before = Netlist(before_json, library)
    after = Netlist(build / "1_2_yosys.json", library)
    netlist_cells = instances(reference / "1_2_yosys.v")
    if len(after.cells) != len(netlist_cells) or Counter(netlist_cells) != Counter(c["type"] for c in after.cells.values()):
        raise Failure(f"{len(after.cells)} cells in the final JSON and {len(netlist_cells)} in the netlist")
    unknown = sorted({cell["type"] for cell in after.cells.values()} - set(library))
    if unknown:
        raise Failure(f"no Liberty for {', '.join(unknown)}")

    units, how = attribute(before, after)
    table = rows(after, units, library)
    total = sum((row for _, _, row, counted in table if counted), Counter())

    # totals
    count = total["cells"] + total["macros"]
    area = total["area"] + total["macro_area"]
    print(f"instances: {count} by unit, {len(netlist_cells)} in the netlist, {stat_cells} by yosys stat", file=sys.stderr)
    print(f"area: {area:.3f} um2 by unit, {stat_area:.3f} um2 by yosys stat", file=sys.stderr)
    print(f"standard cells {total['cells']}, macros {total['macros']}", file=sys.stderr)
    check_totals(count, area, len(netlist_cells), stat_cells, stat_area)

    # how the cells were charged
    for kind, number in sorted(Counter(how.values()).items()):
        print(f"{kind}: {number}", file=sys.stderr)

    text = rst(table, total)
    if arguments.rst:
        arguments.rst.write_text(text)
    else:
        print(text, end="")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"cells_by_unit: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
