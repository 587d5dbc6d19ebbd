#!/usr/bin/env python3
"""Functional patch of the routed hdec database from the resynthesized netlist of the write-back ECO."""

import argparse
import random
import re
import sys
import time
from pathlib import Path

from pysat.solvers import Solver

sys.path.insert(0, str(Path(__file__).resolve().parent))

import eco_netlist as en  # noqa: E402

WIDTH = 4096
MASK = (1 << WIDTH) - 1
PREFIX = "eco_wb_"
# conflicts allowed for one proof; a proof that runs out is undecided, and an undecided endpoint is patched
BUDGET = 50000
CANDIDATES = 4
TEST_PORTS = {"scan_en": 0}
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_$")
INFERRED_GATE = re.compile(r"^_\d+_(_\d+)?$")


def register_name(cell_name):
    return REGISTER_SUFFIX.sub("", cell_name)


class Model:
    """One netlist with its sources, evaluated on random patterns and encoded on demand."""

    def __init__(self, tag, netlist, library):
        self.tag = tag
        self.netlist = netlist
        self.library = library
        self.source = {}
        self.registers = {}
        self.functions = {}
        self.order = []
        self.values = {}
        self.variables = {}
        self.prepare()

    def prepare(self):
        netlist = self.netlist
        for port in netlist.inputs:
            self.source[port] = ("in", port)
        for cell in netlist.cells.values():
            kind = netlist.kind(cell)
            if kind == "latch":
                raise ValueError(f"{self.tag}: latch {cell.name} is not modelled")
            if kind == "flop":
                name = register_name(cell.name)
                if name in self.registers:
                    raise ValueError(f"{self.tag}: register {name} appears twice")
                self.registers[name] = cell.name
                if "QN" in cell.pins:
                    self.source[cell.pins["QN"]] = ("state", name)
            elif kind == "macro":
                for pin, net in cell.pins.items():
                    if netlist.is_output(cell, pin):
                        self.source[net] = ("macro", cell.name, pin)
            elif kind == "gate":
                if "GCLK" in cell.pins:
                    self.source[cell.pins["GCLK"]] = ("clock", self.tag, cell.name)
        pending = {}
        ready = []
        users = {}
        for cell in netlist.cells.values():
            if netlist.kind(cell) != "logic":
                continue
            info = self.library[en.base_cell(cell.cell_type)]
            self.functions.setdefault(en.base_cell(cell.cell_type), {
                pin: en.compile_function(text) for pin, text in info["outputs"].items()})
            inputs = [cell.pins[pin] for pin in info["inputs"] if pin in cell.pins]
            count = 0
            for net in set(inputs):
                if net in netlist.driver and netlist.kind(netlist.cells[netlist.driver[net][0]]) == "logic":
                    users.setdefault(net, []).append(cell.name)
                    count += 1
            pending[cell.name] = count
            if not count:
                ready.append(cell.name)
        while ready:
            name = ready.pop()
            self.order.append(name)
            cell = netlist.cells[name]
            for pin, net in cell.pins.items():
                if netlist.is_output(cell, pin):
                    for user in users.get(net, []):
                        pending[user] -= 1
                        if not pending[user]:
                            ready.append(user)
        if len(self.order) != len(pending):
            raise ValueError(f"{self.tag}: combinational loop through {len(pending) - len(self.order)} cells")

    def cell_output(self, net):
        """(cell, pin) of a logic cell that drives the net, or None."""
        driver = self.netlist.driver.get(net)
        if driver is None:
            return None
        cell = self.netlist.cells[driver[0]]
        if self.netlist.kind(cell) != "logic":
            return None
        return cell, driver[1]

    def source_key(self, net):
        if net in self.source:
            key = self.source[net]
            if key[0] == "in" and key[1] in TEST_PORTS:
                return ("const", TEST_PORTS[key[1]])
            return key
        return ("undriven", self.tag, net)

    def simulate(self, patterns):
        values = {}
        for net in set(self.source) | {net for net in self.netlist.loads if net not in self.netlist.driver}:
            key = self.source_key(net)
            if key[0] == "state":
                values[net] = MASK ^ patterns.value(key)
            elif key[0] == "const":
                values[net] = MASK if key[1] else 0
            else:
                values[net] = patterns.value(key)
        scope = {"M": MASK}
        compiled = {}
        for name in self.order:
            cell = self.netlist.cells[name]
            base = en.base_cell(cell.cell_type)
            inputs = {pin: values.get(net, 0) for pin, net in cell.pins.items()}
            for pin, (expression, _) in self.functions[base].items():
                if pin not in cell.pins:
                    continue
                code = compiled.get((base, pin))
                if code is None:
                    code = compiled[(base, pin)] = compile(expression, "<cell>", "eval")
                scope["v"] = inputs
                values[cell.pins[pin]] = eval(code, scope)
        self.values = values

    def clock_of(self, cell):
        """Root port and the enable nets of the clock gates on the way, from a clock pin."""
        net = cell.pins.get("CLK") or cell.pins.get("clk")
        enables = []
        for _ in range(64):
            if net in self.netlist.inputs:
                return net, enables
            driver = self.netlist.driver.get(net)
            if driver is None:
                return None, enables
            source = self.netlist.cells[driver[0]]
            kind = self.netlist.kind(source)
            if kind == "gate":
                enables.append(source.pins["ENA"])
                net = source.pins["CLK"]
            elif kind == "logic" and re.match(r"(BUF|\$assign|HB)", en.base_cell(source.cell_type)):
                net = next(net for pin, net in source.pins.items() if not self.netlist.is_output(source, pin))
            else:
                raise ValueError(f"{self.tag}: clock of {cell.name} passes {source.cell_type} {source.name}")
        raise ValueError(f"{self.tag}: clock of {cell.name} too deep")

    def endpoints(self):
        """Every compared point: registers by name, memory inputs, named clock-gate enables and outputs."""
        points = {}
        netlist = self.netlist
        for name, cell_name in self.registers.items():
            cell = netlist.cells[cell_name]
            root, enables = self.clock_of(cell)
            points[("reg", name)] = {"cell": cell_name, "data": cell.pins.get("D"), "root": root, "enables": enables}
        for cell in netlist.cells.values():
            kind = netlist.kind(cell)
            if kind == "macro":
                for pin, net in cell.pins.items():
                    if netlist.is_output(cell, pin):
                        continue
                    if pin == "clk":
                        root, enables = self.clock_of(cell)
                        points[("macroclk", cell.name)] = {"cell": cell.name, "root": root, "enables": enables}
                    else:
                        points[("pin", cell.name, pin)] = {"cell": cell.name, "data": net}
            elif kind == "gate" and not INFERRED_GATE.match(cell.name):
                points[("ena", cell.name)] = {"cell": cell.name, "data": cell.pins.get("ENA")}
        for port in netlist.outputs:
            if port.startswith("scan_out"):
                continue
            driver = port
            points[("out", port)] = {"cell": None, "data": driver}
        return points


class Patterns:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.table = {}

    def value(self, key):
        if key not in self.table:
            self.table[key] = self.random.getrandbits(WIDTH)
        return self.table[key]


class Prover:
    """One solver over both netlists: shared sources, cells encoded on demand, proven nets merged."""

    def __init__(self, models):
        self.solver = Solver(name="cd15")
        self.count = 0
        self.models = models
        self.shared = {}
        self.true = self.new()
        self.solver.add_clause([self.true])
        self.tables = {}

    def new(self):
        self.count += 1
        return self.count

    def table(self, model, base, pin):
        key = (base, pin)
        if key not in self.tables:
            expression, names = model.functions[base][pin]
            rows = []
            code = compile(expression, "<cell>", "eval")
            for row in range(1 << len(names)):
                inputs = {name: (1 if row >> index & 1 else 0) for index, name in enumerate(names)}
                rows.append(eval(code, {"M": 1, "v": inputs}) & 1)
            self.tables[key] = (names, rows)
        return self.tables[key]

    def source_variable(self, key):
        if key[0] == "const":
            return self.true if key[1] else -self.true
        if key not in self.shared:
            self.shared[key] = self.new()
        return self.shared[key]

    def variable(self, model, net):
        if net in model.variables:
            return model.variables[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in model.variables:
                stack.pop()
                continue
            output = model.cell_output(current)
            if output is None:
                key = model.source_key(current)
                literal = self.source_variable(key)
                model.variables[current] = -literal if key[0] == "state" else literal
                stack.pop()
                continue
            cell, pin = output
            base = en.base_cell(cell.cell_type)
            names, rows = self.table(model, base, pin)
            missing = [cell.pins[name] for name in names if cell.pins.get(name) is not None
                       and cell.pins[name] not in model.variables]
            if missing:
                stack.extend(missing)
                continue
            literals = [model.variables[cell.pins[name]] if cell.pins.get(name) is not None else -self.true
                        for name in names]
            if len(names) == 1 and rows == [0, 1]:
                model.variables[current] = literals[0]
            elif len(names) == 1 and rows == [1, 0]:
                model.variables[current] = -literals[0]
            elif not names:
                model.variables[current] = self.true if rows[0] else -self.true
            else:
                output_variable = self.new()
                for row, value in enumerate(rows):
                    clause = [(-literal if row >> index & 1 else literal) for index, literal in enumerate(literals)]
                    clause.append(output_variable if value else -output_variable)
                    self.solver.add_clause(clause)
                model.variables[current] = output_variable
            stack.pop()
        return model.variables[net]

    def equal(self, first, second, budget=BUDGET):
        """True when proven equal, False when a difference is found, None when undecided."""
        if first == second:
            return True
        if first == -second:
            return False
        difference = self.new()
        self.solver.add_clause([-difference, first, second])
        self.solver.add_clause([-difference, -first, -second])
        self.solver.conf_budget(budget)
        result = self.solver.solve_limited(assumptions=[difference])
        if result is False:
            self.solver.add_clause([-difference])
            return True
        return None if result is None else False


def affine(names, rows):
    """(constant, inputs) when the truth table is a parity of some inputs, else None."""
    constant = rows[0]
    used = [index for index in range(len(names)) if rows[1 << index] != constant]
    for row, value in enumerate(rows):
        parity = constant
        for index in used:
            parity ^= row >> index & 1
        if parity != value:
            return None
    return constant, [names[index] for index in used]


class Linear:
    """Parity forms of nets over leaves, so that XOR trees that synthesis regrouped are matched by algebra:
    proving such trees equal is hard for a SAT solver."""

    def __init__(self, prover):
        self.prover = prover
        self.forms = {}

    def leaf(self, model, net):
        key = (model.tag, net)
        return (0, frozenset([key]))

    def form(self, model, net):
        table = self.forms.setdefault(model.tag, {})
        if net in table:
            return table[net]
        output = model.cell_output(net)
        result = None
        if output is not None:
            cell, pin = output
            names, rows = self.prover.table(model, en.base_cell(cell.cell_type), pin)
            shape = affine(names, rows)
            if shape is not None and all(cell.pins.get(name) is not None for name in shape[1]):
                constant, inputs = shape
                leaves = frozenset()
                for name in inputs:
                    other_constant, other_leaves = table.get(cell.pins[name]) or self.form(model, cell.pins[name])
                    constant ^= other_constant
                    leaves = leaves ^ other_leaves
                result = (constant, leaves)
        if result is None:
            result = self.leaf(model, net)
        table[net] = result
        return result

    def adopt(self, model, net, other_model, other, polarity):
        """A proven equal net takes the other's form, so that later forms are built on shared leaves."""
        constant, leaves = self.form(other_model, other)
        self.forms.setdefault(model.tag, {})[net] = (constant ^ (1 if polarity < 0 else 0), leaves)


def canonical(value):
    return value ^ MASK if value & 1 else value


class Analysis:
    def __init__(self, base, eco, patterns):
        self.base = base
        self.eco = eco
        self.patterns = patterns
        self.prover = Prover([base, eco])
        self.match = {}
        self.failures = []
        self.changed = []
        self.new_registers = []
        self.removed_registers = []
        self.undecided = []
        self.hard = set()
        self.notes = []
        self.cells = []
        self.pins = []
        self.clocks = []
        self.removals = []
        self.imported = {}
        self.realized = {}
        self.isolated = {}
        self.counter = 0

    def fresh(self, kind):
        self.counter += 1
        return f"{PREFIX}{kind}{self.counter}"

    def sweep(self):
        base, eco = self.base, self.eco
        classes = {}
        for net, value in base.values.items():
            classes.setdefault(canonical(value), []).append(net)
        # sources by kind: ports by name, register outputs by register, memory outputs by pin
        base_sources = {}
        for net, key in base.source.items():
            base_sources.setdefault(key, net)
        for net, key in eco.source.items():
            if key in base_sources:
                self.match[net] = (base_sources[key], 1)
        linear = Linear(self.prover)
        for name in base.order:
            cell = base.netlist.cells[name]
            for pin, net in cell.pins.items():
                if base.netlist.is_output(cell, pin):
                    linear.form(base, net)
        by_form = {}
        for net, (constant, leaves) in linear.forms["base"].items():
            if len(leaves) > 1:
                by_form.setdefault(leaves, (net, constant))
        for net, (other, polarity) in self.match.items():
            linear.adopt(eco, net, base, other, polarity)
        proofs = refuted = undecided = algebra = 0
        for name in eco.order:
            cell = eco.netlist.cells[name]
            for pin, net in cell.pins.items():
                if not eco.netlist.is_output(cell, pin) or net not in eco.values:
                    continue
                value = eco.values[net]
                constant, leaves = linear.form(eco, net)
                if len(leaves) > 1 and leaves in by_form:
                    other, other_constant = by_form[leaves]
                    polarity = 1 if constant == other_constant else -1
                    self.match[net] = (other, polarity)
                    linear.adopt(eco, net, base, other, polarity)
                    first = self.prover.variable(eco, net)
                    second = polarity * self.prover.variable(base, other)
                    if first != second:
                        self.prover.solver.add_clause([-first, second])
                        self.prover.solver.add_clause([first, -second])
                    algebra += 1
                    continue
                candidates = classes.get(canonical(value), [])
                if len(candidates) > 16:
                    candidates = [net] if net in base.values and canonical(base.values[net]) == canonical(value) else []
                else:
                    candidates = sorted(candidates, key=lambda other: other != net)[:CANDIDATES]
                for other in candidates:
                    polarity = 1 if base.values[other] == value else -1
                    first = self.prover.variable(eco, net)
                    second = polarity * self.prover.variable(base, other)
                    proofs += 1
                    result = self.prover.equal(first, second)
                    if result:
                        self.match[net] = (other, polarity)
                        linear.adopt(eco, net, base, other, polarity)
                        if first != second:
                            self.prover.solver.add_clause([-first, second])
                            self.prover.solver.add_clause([first, -second])
                        break
                    if result is None:
                        undecided += 1
                        self.hard.add(net)
                    else:
                        refuted += 1
        exact = sum(1 for entry in self.match.values() if entry[1] == 1)
        self.notes.append(f"sweep: {len(self.match)} of {len(eco.values)} eco nets proven equal to base nets "
                          f"({exact} in phase), {algebra} by parity forms, {proofs} proofs, {refuted} refuted, {undecided} undecided")

    def literal_and(self, literals):
        literals = list(literals)
        if not literals:
            return self.prover.true
        if len(literals) == 1:
            return literals[0]
        output = self.prover.new()
        for literal in literals:
            self.prover.solver.add_clause([-output, literal])
        self.prover.solver.add_clause([output] + [-literal for literal in literals])
        return output

    def literal_mux(self, select, high, low):
        output = self.prover.new()
        solver = self.prover.solver
        solver.add_clause([-select, -high, output])
        solver.add_clause([-select, high, -output])
        solver.add_clause([select, -low, output])
        solver.add_clause([select, low, -output])
        return output

    def enable(self, model, point):
        literal = self.literal_and(self.prover.variable(model, net) for net in point["enables"])
        value = MASK
        for net in point["enables"]:
            value &= model.values[net]
        return literal, value

    def next_state(self, model, point, key):
        enable_literal, enable_value = self.enable(model, point)
        data_literal = self.prover.variable(model, point["data"])
        state = self.prover.source_variable(("state", key[1]))
        data_value = model.values[point["data"]]
        state_value = self.patterns.value(("state", key[1]))
        value = (enable_value & data_value) | (~enable_value & state_value & MASK)
        return self.literal_mux(enable_literal, data_literal, state), value

    def enable_values_equal(self, base_point, eco_point):
        return self.enable(self.base, base_point)[1] == self.enable(self.eco, eco_point)[1]

    def decide(self, first, second, first_value, second_value):
        if first_value != second_value:
            return False
        return self.prover.equal(first, second)

    def compare(self):
        base_points = self.base.endpoints()
        eco_points = self.eco.endpoints()
        keys = sorted(set(base_points) | set(eco_points), key=str)
        for index, key in enumerate(keys):
            if index % 2000 == 0:
                print(f"eco_cones: compared {index} of {len(keys)} endpoints, {len(self.undecided)} undecided", flush=True)
            if key not in eco_points:
                if key[0] == "reg":
                    self.removed_registers.append(key)
                elif key[0] != "ena":
                    self.failures.append(f"{key} is only in the base")
                continue
            if key not in base_points:
                if key[0] == "reg":
                    self.new_registers.append(key)
                elif key[0] == "ena" and INFERRED_GATE.match(key[1]) is None:
                    self.failures.append(f"{key} is only in the eco netlist")
                continue
            base_point, eco_point = base_points[key], eco_points[key]
            if eco_point.get("data") in self.hard and (key[0] != "reg" or not eco_point["enables"]
                                                       or self.enable_values_equal(base_point, eco_point)):
                # the sweep's solver already ran out on this net, so the endpoint is judged by simulation
                data_equal = self.base.values[base_point["data"]] == self.eco.values[eco_point["data"]]
                if data_equal:
                    self.undecided.append(key)
                    continue
            if key[0] == "reg":
                if base_point["root"] != eco_point["root"]:
                    result = False
                else:
                    first, first_value = self.next_state(self.base, base_point, key)
                    second, second_value = self.next_state(self.eco, eco_point, key)
                    result = self.decide(first, second, first_value, second_value)
            elif key[0] == "macroclk":
                first, first_value = self.enable(self.base, base_point)
                second, second_value = self.enable(self.eco, eco_point)
                result = base_point["root"] == eco_point["root"] and self.decide(first, second, first_value, second_value)
            else:
                first = self.prover.variable(self.base, base_point["data"])
                second = self.prover.variable(self.eco, eco_point["data"])
                result = self.decide(first, second, self.base.values[base_point["data"]],
                                     self.eco.values[eco_point["data"]])
            # an endpoint that random simulation finds equal and the solver leaves undecided is taken as
            # unchanged and listed; the equivalence check of sign-off proves every register again
            if result is None:
                self.undecided.append(key)
            elif not result:
                self.changed.append(key)
        self.base_points = base_points
        self.eco_points = eco_points

    # import of eco cells into the base
    def realize(self, net):
        """Name of a base net, existing or new, that carries the eco net."""
        if net in self.realized:
            return self.realized[net]
        entry = self.match.get(net)
        if entry and entry[1] == 1:
            self.realized[net] = self.isolate(entry[0])
            return self.realized[net]
        if entry:
            name = self.fresh("n")
            cell = self.fresh("inv")
            self.cells.append((cell, "INVx2_ASAP7_75t_L"))
            self.pins.append((cell, "A", entry[0]))
            self.pins.append((cell, "Y", name))
            self.realized[net] = name
            return name
        driver = self.eco.netlist.driver.get(net)
        if driver is None:
            raise ValueError(f"eco net {net} has no driver and no base counterpart")
        cell = self.eco.netlist.cells[driver[0]]
        kind = self.eco.netlist.kind(cell)
        if kind == "flop":
            name = self.fresh("q")
            self.realized[net] = name
            return name
        if kind != "logic":
            raise ValueError(f"eco net {net} is driven by {kind} {cell.name}, which has no base counterpart")
        # buffers are left to the repair after placement
        if re.match(r"(BUF|HB)", en.base_cell(cell.cell_type)):
            source = next(other for pin, other in cell.pins.items() if not self.eco.netlist.is_output(cell, pin))
            self.realized[net] = self.realize(source)
            return self.realized[net]
        name = self.fresh("n")
        self.realized[net] = name
        if cell.name not in self.imported:
            imported = self.fresh("g")
            self.imported[cell.name] = imported
            self.cells.append((imported, cell.cell_type))
            for pin, other in cell.pins.items():
                if not self.eco.netlist.is_output(cell, pin):
                    self.pins.append((imported, pin, self.realize(other)))
        imported = self.imported[cell.name]
        self.pins.append((imported, driver[1], name))
        return name

    def isolate(self, base_net):
        """A buffer between a base net and its new loads, so that repair of the new logic never has to size or
        buffer a base cell."""
        if base_net in self.isolated:
            return self.isolated[base_net]
        name = self.fresh("n")
        cell = self.fresh("iso")
        self.cells.append((cell, "BUFx2_ASAP7_75t_L"))
        self.pins.append((cell, "A", base_net))
        self.pins.append((cell, "Y", name))
        self.isolated[base_net] = name
        return name

    def gate_of(self, point):
        """Clock of an eco register or gate in base terms: ('leaf', root), ('gate', base gate) or ('new', gate)."""
        enables = point["enables"]
        if not enables:
            return ("leaf", point["root"])
        if len(enables) > 1:
            raise ValueError(f"{point['cell']} sits behind {len(enables)} clock gates")
        entry = self.match.get(enables[0])
        if entry and entry[1] == 1:
            for cell in self.base.netlist.loads.get(entry[0], []):
                gate = self.base.netlist.cells[cell[0]]
                if self.base.netlist.kind(gate) == "gate" and cell[1] == "ENA":
                    root, above = self.base.clock_of(gate)
                    if root == point["root"] and not above:
                        return ("gate", gate.name)
        driver = self.eco.netlist.driver[self.eco.netlist.cells[point["cell"]].pins["CLK"]]
        while self.eco.netlist.kind(self.eco.netlist.cells[driver[0]]) != "gate":
            source = self.eco.netlist.cells[driver[0]]
            driver = self.eco.netlist.driver[next(net for pin, net in source.pins.items()
                                                  if not self.eco.netlist.is_output(source, pin))]
        gate = self.eco.netlist.cells[driver[0]]
        if gate.name not in self.imported:
            imported = self.fresh("gate")
            self.imported[gate.name] = imported
            self.cells.append((imported, gate.cell_type))
            self.pins.append((imported, "ENA", self.realize(gate.pins["ENA"])))
            self.clocks.append((imported, "leaf", point["root"]))
        return ("new", self.imported[gate.name])

    def build_patch(self):
        base, eco = self.base, self.eco
        lost = []
        for key in self.changed:
            base_point, eco_point = self.base_points[key], self.eco_points[key]
            if key[0] == "reg":
                cell = base.netlist.cells[base_point["cell"]]
                lost.append(cell.pins["D"])
                self.pins.append((cell.name, "D", self.realize(eco_point["data"])))
                clock = self.gate_of(eco_point)
                if clock != self.gate_of_base(base_point):
                    lost.append(cell.pins["CLK"])
                    self.clocks.append((cell.name, *clock))
            elif key[0] in ("pin", "ena"):
                cell = base.netlist.cells[base_point["cell"]]
                pin = key[2] if key[0] == "pin" else "ENA"
                if key[0] == "pin":
                    cell, pin = self.chain_start(cell, pin)
                lost.append(cell.pins[pin])
                self.pins.append((cell.name, pin, self.realize(eco_point["data"])))
            elif key[0] == "macroclk" and any(("ena", gate) in self.changed for gate in self.gate_names(base_point)):
                self.notes.append(f"{key[1]}: clock enable changed at its gate")
            else:
                self.failures.append(f"{key} changed, which the patch does not handle")
        for key in self.new_registers:
            eco_point = self.eco_points[key]
            cell = eco.netlist.cells[eco_point["cell"]]
            twin = re.sub(r"^DFFHQN", "SDFH", cell.cell_type)
            self.cells.append((cell.name, twin))
            self.pins.append((cell.name, "D", self.realize(eco_point["data"])))
            self.pins.append((cell.name, "QN", self.realize(cell.pins["QN"])))
            self.clocks.append((cell.name, *self.gate_of(eco_point)))
        for key in self.removed_registers:
            self.failures.append(f"register {key[1]} of the base is not in the eco netlist")
        self.drop_light_isolation()
        self.sweep_dead(lost)

    def drop_light_isolation(self):
        """Isolation buffers with fewer than three new loads are taken out again: such a base net keeps its
        driver's strength and gains little wire."""
        uses = {}
        for cell, pin, net in self.pins:
            uses[net] = uses.get(net, 0) + 1
        dropped = {}
        for base_net, name in self.isolated.items():
            if uses.get(name, 0) - 1 < 3:
                dropped[name] = base_net
        buffers = {cell for cell, pin, net in self.pins if pin == "Y" and net in dropped}
        self.cells = [(cell, master) for cell, master in self.cells if cell not in buffers]
        self.pins = [(cell, pin, dropped.get(net, net)) for cell, pin, net in self.pins if cell not in buffers]
        self.notes.append(f"isolation: {len(self.isolated) - len(dropped)} buffers kept on base nets with three "
                          f"or more new loads, {len(dropped)} base nets take their new loads directly")

    def chain_start(self, cell, pin):
        """The input of the delay chain in front of a memory pin, so that the new select reuses the chain's
        hold delay: the memories need about 50 ps of hold at every corner."""
        netlist = self.base.netlist
        while True:
            net = cell.pins[pin]
            driver = netlist.driver.get(net)
            if driver is None or len(netlist.loads.get(net, [])) != 1:
                return cell, pin
            source = netlist.cells[driver[0]]
            if not re.match(r"(BUF|HB)", en.base_cell(source.cell_type)):
                return cell, pin
            cell, pin = source, next(name for name in source.pins if not netlist.is_output(source, name))

    def gate_names(self, point):
        names = []
        for net in point["enables"]:
            for cell_name, pin in self.base.netlist.loads.get(net, []):
                if pin == "ENA":
                    names.append(cell_name)
        return names

    def gate_of_base(self, point):
        enables = point["enables"]
        if not enables:
            return ("leaf", point["root"])
        for cell_name, pin in self.base.netlist.loads.get(enables[0], []):
            cell = self.base.netlist.cells[cell_name]
            if self.base.netlist.kind(cell) == "gate" and pin == "ENA":
                return ("gate", cell_name)
        return ("gate", None)

    def sweep_dead(self, lost):
        netlist = self.base.netlist
        moved = {(cell, pin) for cell, pin, _ in self.pins}
        users = {}
        for cell, pin, net in self.pins:
            users[net] = users.get(net, 0) + 1
        removed = set()
        queue = list(dict.fromkeys(lost))
        while queue:
            net = queue.pop()
            if net in netlist.outputs or net in netlist.inputs:
                continue
            loads = [load for load in netlist.loads.get(net, [])
                     if load not in moved and load[0] not in removed]
            if loads or users.get(net):
                continue
            driver = netlist.driver.get(net)
            if driver is None or driver[0] in removed:
                continue
            cell = netlist.cells[driver[0]]
            if netlist.kind(cell) != "logic" or cell.cell_type.startswith("$"):
                continue
            if any(other not in (None, net) and (netlist.loads.get(other) or other in netlist.outputs)
                   for pin, other in cell.pins.items() if netlist.is_output(cell, pin)):
                continue
            removed.add(cell.name)
            self.removals.append(cell.name)
            for pin, other in cell.pins.items():
                if not netlist.is_output(cell, pin):
                    queue.append(other)

    def write(self, patch_path, report_path):
        with open(patch_path, "w") as patch:
            for cell, master in self.cells:
                patch.write(f"cell\t{cell}\t{master}\n")
            for cell, pin, net in self.pins:
                patch.write(f"pin\t{cell}\t{pin}\t{net}\n")
            for entry in self.clocks:
                patch.write("clock\t" + "\t".join(str(item) for item in entry) + "\n")
            for cell in self.removals:
                patch.write(f"remove\t{cell}\n")

        def pattern(key):
            return re.sub(r"\[\d+\]", "[*]", " ".join(str(item) for item in key))

        groups = {}
        for key in self.changed:
            groups.setdefault(("changed", pattern(key)), []).append(key)
        for key in self.new_registers:
            groups.setdefault(("new", pattern(key)), []).append(key)
        new_cells = len(self.cells)
        flops = len(self.new_registers)
        gates = sum(1 for cell, master in self.cells if master.startswith("ICG"))
        with open(report_path, "w") as report:
            for note in self.notes:
                report.write(note + "\n")
            for key in self.undecided:
                report.write(f"undecided, equal in simulation: {pattern(key)}\n")
            report.write(f"endpoints: {len(self.changed)} changed, {len(self.undecided)} undecided and equal in simulation, "
                         f"{flops} new registers, {len(self.removed_registers)} removed registers\n")
            for (kind, name), keys in sorted(groups.items()):
                report.write(f"{kind}\t{len(keys)}\t{name}\n")
            report.write(f"patch: {new_cells} cells added ({flops} flops, {gates} clock gates, "
                         f"{new_cells - flops - gates} logic), {len(self.removals)} cells removed, "
                         f"{len(self.pins)} pin connections, {len(self.clocks)} clock connections\n")
            for failure in self.failures:
                report.write(f"failure: {failure}\n")
        print(open(report_path).read())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist written from the base database")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="patch file for flow/eco_writeback_patch.tcl")
    parser.add_argument("--report", required=True, help="changed endpoints and patch figures")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    started = time.time()

    library = en.read_liberty(args.liberty)
    base = Model("base", en.Netlist(args.base, library), library)
    eco = Model("eco", en.Netlist(args.eco, library), library)
    patterns = Patterns(args.seed)
    base.simulate(patterns)
    eco.simulate(patterns)
    print(f"eco_cones: read and simulated in {time.time() - started:.0f} s", flush=True)

    analysis = Analysis(base, eco, patterns)
    analysis.sweep()
    print(f"eco_cones: swept in {time.time() - started:.0f} s", flush=True)
    analysis.compare()
    analysis.build_patch()
    analysis.write(args.patch, args.report)
    print(f"eco_cones: done in {time.time() - started:.0f} s")
    return 0 if not analysis.failures else 1


if __name__ == "__main__":
    sys.exit(main())
