#!/usr/bin/env python3
"""Measure the indexed lookup latency at every data bank through the whole block, and name the bank
that is farthest from the lanes on a placed or routed database."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT = 10
CONNECTION = 5
ENTRY_WORDS = 9

LOOKUP_LINE = re.compile(r"lookup lane (\d+) bank (-?\d+) latency (\d+)$")
BENCH_LINE = re.compile(r"bench: |FIGURE cycles \d+$")
SIMULATOR_LINE = re.compile(r"(\[\d+\] )?%(Fatal|Error)|Aborting\.\.\.$")
DISTANCE_LINE = re.compile(
    r"bank_distance: bank (\d+) lane (\d+) macro (\S+) request [\d.]+ return [\d.]+ path ([\d.]+)$")

PROBE_BENCH = ["tests/lookup_probe.sv"]
MEMORY_MODELS = [
    "tb/models/fakeram7_2048x39.v",
    "tb/models/fakeram7_256x34.v",
    "tb/models/fakeregfile_32x46.v",
    "tb/models/fakeram_256x64.v",
    "tb/models/fakeram_256x128.v",
]
SEQUENTIAL_MODELS = "tb/asap7_seq_cells.v"

# probed registers, by their RTL names below the top
# synthesis can leave the lane's lookup request register unnamed, so the request is taken from the lane's
# count of lookups in flight, which steps up at the same edge (edge 0)
ASKED_BITS = 3
PROBES = [
    ("asked", "LANES", ASKED_BITS, "g_lane[{}].u_lane.u_lookup.dyn_asked[{}]"),
    ("lane_return", "LANES", 1, "u_xbar.ret_valid[{}]"),
    ("bank_return", "BANKS", 1, "g_bank[{}].u_bank.bk_ret_valid"),
]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def package_size(name):
    match = re.search(rf"localparam int {name} = (\d+);", (ROOT / "rtl/hdec_pkg.sv").read_text())
    if not match:
        fail(f"rtl/hdec_pkg.sv gives no {name}")
    return int(match[1])


BANKS = package_size("BANKS")
LANES = package_size("LANES")


# bank distances
# the path of a lane and bank is the Manhattan distance from the lane's request port registers to the
# macro's request pins plus the one from its read data pins to the lane's return registers
def distances(database, timeout):
    if not Path(database).is_file():
        fail(f"layout database {database} not found")
    if shutil.which("openroad") is None:
        fail("openroad not found, so the bank distances cannot be measured")
    command = ["openroad", "-python", "-no_splash", "-no_init", str(ROOT / "scripts/bank_distance.py"),
               str(database), "--banks", str(BANKS), "--lanes", str(LANES)]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"bank distances not measured within {timeout} s")
    lines = result.stdout.splitlines()

    paths = {}
    macros = {}
    for line in lines:
        if match := DISTANCE_LINE.match(line.strip()):
            bank, lane = int(match[1]), int(match[2])
            paths[bank, lane] = float(match[4])
            macros[bank] = match[3]
    if result.returncode != 0 or "bank_distance: pass" not in lines:
        for line in (lines + result.stderr.splitlines())[-10:]:
            print(line)
        fail(f"bank distances not measured on {database} (exit code {result.returncode})")
    missing = [f"bank {bank} lane {lane}" for bank in range(BANKS) for lane in range(LANES)
               if (bank, lane) not in paths]
    if missing:
        fail(f"no path for {', '.join(missing)}")
    return paths, macros


# latency case
# entry i is 9 words long and starts at word 9i, in bank (9i + connection) mod 8, so the eight entries
# cover every bank
def entry_bank(entry):
    return (ENTRY_WORDS * entry + CONNECTION) % BANKS


def write_case(folder):
    sys.path.insert(0, str(ROOT / "tests"))
    try:
        import gen_cases
    except ImportError as error:
        fail(f"the case generator cannot be loaded ({error})")

    entries = []
    for entry in range(BANKS):
        name_length = 3 + 2 * entry
        value_length = 4 * ENTRY_WORDS - entry % 4 - name_length
        name = ("x-" + "abcdefgh"[entry] * name_length)[:name_length]
        value = "".join("0123456789abcdef"[(entry + k) % 16] for k in range(value_length))
        entries.append((name, value))
    order = [next(entry for entry in range(BANKS) if entry_bank(entry) == bank) for bank in range(BANKS)]

    def build_case(case):
        case.setup({CONNECTION: gen_cases.config()})
        case.comment("eight entries in one header block")
        inserts = b"".join(gen_cases.hp_literal(name, value, "inc") for name, value in entries)
        case.job(CONNECTION, 1, gen_cases.m.KIND_HPACK, inserts, headers=entries)
        case.drain()
        for bank, entry in enumerate(order):
            case.comment(f"lookup of entry {entry} in bank {bank}")
            reference = gen_cases.hp_indexed(62 + BANKS - 1 - entry)
            case.job(CONNECTION, 3 + 2 * bank, gen_cases.m.KIND_HPACK, reference, headers=[entries[entry]])
            case.drain()
        case.end()

    gen_cases.generate("latency", build_case, str(folder / "tests" / "cases"))
    return order


# probes
def probe_names():
    for signal, size, width, name in PROBES:
        for number in range(package_size(size)):
            if width == 1:
                yield f"{signal}[{number}]", name.format(number)
            else:
                for bit in range(width):
                    yield f"{signal}[{number}][{bit}]", name.format(number, bit)


def rtl_probes():
    return [f"assign {target} = hdec_tb.dut.{name};" for target, name in probe_names()]


def netlist_probes(reader, netlist):
    lines = []
    missing = []
    for target, name in probe_names():
        reference = netlist_reference(reader, netlist, name)
        if reference is None:
            missing.append(name)
        else:
            lines.append(f"assign {target} = {reference};")
    if missing:
        fail(f"probed net missing from the netlist: {', '.join(missing)}")
    return lines


# a register is found as its flop, which Yosys names after the register and OpenROAD keeps, and is read
# at the flop's output pin
def netlist_reference(reader, netlist, name):
    flops = [instance for key, instance in netlist.instances.items()
             if key.startswith(name + "$") and reader.is_flop(instance.cell_type)]
    if len(flops) > 1:
        fail(f"{name} matches {len(flops)} flops: {', '.join(flop.name for flop in flops)}")
    if not flops:
        return None
    flop = flops[0]
    if "QN" in flop.pins:
        return f"!hdec_tb.dut.{reader.escape(flop.name)}.QN"
    if "Q" in flop.pins:
        return f"hdec_tb.dut.{reader.escape(flop.name)}.Q"
    fail(f"{flop.name} is a {flop.cell_type} with neither Q nor QN")


# cell views
# the netlist reader maps the LVT and SLVT cells onto the kit's RVT views, which have the same function,
# and gives the testbench's own views of the flops and clock gates that Verilator cannot take from the kit
def netlist_sources(reader, netlist, folder):
    models = reader.model_files(ROOT, "own")
    try:
        missing = reader.missing_models(netlist.cell_types(), models)
    except FileNotFoundError as error:
        fail(f"cell view {error} not found")
    if missing:
        fail(f"no simulation view for cells {', '.join(missing)}")
    copy = folder / netlist.path.name
    reader.simulation_netlist(netlist.path, copy)
    return [copy] + models


# simulation
def build(sources, include, objects, timeout):
    objects.mkdir(parents=True, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps", "--top-module", "hdec_tb",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", f"+incdir+{include}", "-Mdir", str(objects),
    ] + [str(source) for source in sources]
    log = objects / "build.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail("verilator not found")
    except subprocess.TimeoutExpired:
        fail(f"verilator build did not finish within {timeout} s, see {log}")
    if result.returncode != 0:
        print(log.read_text()[-3000:])
        fail(f"verilator build failed, see {log}")
    return objects / "Vhdec_tb"


def run(binary, folder, timeout):
    try:
        result = subprocess.run([str(binary), "+test=latency"], cwd=folder, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"bench did not finish within {timeout} s")
    (folder / "run.log").write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout.splitlines() + result.stderr.splitlines()


# lookups come in bank order, one a bank, and each must be answered first by the bank it was aimed at
def lookups(returncode, lines, order):
    seen = []
    passed = False
    problems = []
    for line in lines:
        line = line.strip()
        if match := LOOKUP_LINE.match(line):
            seen.append(tuple(int(field) for field in match.groups()))
        elif line.startswith("FAIL "):
            problems.append(f"bench: {line[5:]}")
        elif line == "BENCH PASS":
            passed = True
        elif line == "BENCH FAIL":
            problems.append("bench reports BENCH FAIL")
        elif not line or line.startswith("- ") or BENCH_LINE.match(line) or SIMULATOR_LINE.match(line):
            continue
        else:
            problems.append(f"unparsed line: {line}")

    banks = {}
    for position, (lane, bank, latency) in enumerate(seen):
        if position >= BANKS:
            problems.append(f"lookup {position} in lane {lane} is beyond the {BANKS} of the case")
            continue
        if bank != position:
            problems.append(f"entry {order[position]} was read first from bank {bank}, expected bank {position}")
            continue
        banks[position] = (order[position], lane, latency)
    missing = sorted(set(range(BANKS)) - set(banks))
    if missing:
        problems.append(f"no lookup answered by bank {', '.join(str(number) for number in missing)}")
    if returncode != 0:
        problems.append(f"bench exit code {returncode}")
    elif not passed:
        problems.append("no BENCH PASS line")
    return banks, problems


def report(banks, paths, macros, limit):
    reach = {bank: max((paths[bank, lane], lane) for lane in range(LANES)) for bank in range(BANKS)}
    print("bank  macro                          reach_um  from_lane  lookup_lane  lookup_path_um  entry  latency")
    for bank in range(BANKS):
        length, lane = reach[bank]
        if bank in banks:
            entry, lookup_lane, latency = banks[bank]
            measured = f"{lookup_lane:>11}  {paths[bank, lookup_lane]:>14.1f}  {entry:>5}  {latency:>7}"
        else:
            measured = f"{'-':>11}  {'-':>14}  {'-':>5}  {'-':>7}"
        print(f"{bank:>4}  {macros[bank]:<29}  {length:>8.1f}  {lane:>9}  {measured}")

    problems = []
    farthest = max(range(BANKS), key=lambda bank: reach[bank])
    if banks:
        print(f"FIGURE lookup_latency_cycles {max(latency for _, _, latency in banks.values())}")
    print(f"FIGURE farthest_bank {farthest}")
    print(f"FIGURE farthest_bank_reach_um {reach[farthest][0]:.1f}")
    if farthest in banks:
        print(f"FIGURE farthest_bank_latency_cycles {banks[farthest][2]}")
    over = [bank for bank, (_, _, latency) in sorted(banks.items()) if latency > limit]
    if over:
        problems.append(f"bank {', '.join(str(bank) for bank in over)} over {limit} cycles")
    return farthest, reach[farthest], problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="placed or routed OpenROAD database of hdec")
    parser.add_argument("--netlist", help="simulate this flat netlist of hdec instead of the RTL")
    parser.add_argument("--rtl", default="rtl", help="directory holding the RTL")
    parser.add_argument("--limit", type=int, default=LIMIT, help="cycles allowed at any bank")
    parser.add_argument("--build", default="build/latency", help="directory for objects and logs")
    parser.add_argument("--timeout", type=int, default=300, help="seconds allowed for the bench run")
    parser.add_argument("--build-timeout", type=int, default=1800, help="seconds allowed for the bench build")
    arguments = parser.parse_args()

    paths, macros = distances(Path(arguments.layout).absolute(), 600)

    design = json.loads((ROOT / "design.json").read_text())
    bench = [ROOT / name for name in design["bench"]["files"]] + [ROOT / name for name in PROBE_BENCH]
    if arguments.netlist:
        netlist = Path(arguments.netlist).resolve()
        if not netlist.is_file():
            fail(f"netlist {arguments.netlist} not found")
        sys.path.insert(0, str(ROOT / "scripts"))
        try:
            import gate_netlist as reader
            flat = reader.Netlist(netlist)
        except (ImportError, ValueError) as error:
            fail(f"{arguments.netlist} cannot be read ({error})")
        if flat.module != "hdec":
            fail(f"{arguments.netlist} holds module {flat.module}, not hdec")
        strangers = [name for name in macros.values() if name not in flat.instances]
        if strangers:
            fail(f"the netlist has no instance {', '.join(strangers)} of the layout database")
        label = f"netlist {netlist.name}"
        folder = ROOT / arguments.build / f"block_{netlist.stem}"
        folder.mkdir(parents=True, exist_ok=True)
        probes = netlist_probes(reader, flat)
        sources = [ROOT / "rtl/hdec_pkg.sv"] + netlist_sources(reader, flat, folder)
    else:
        rtl = ROOT / arguments.rtl
        name = "rtl" if rtl.resolve() == (ROOT / "rtl").resolve() else rtl.name
        label = f"block {name}"
        folder = ROOT / arguments.build / f"block_{name}"
        probes = rtl_probes()
        sources = [rtl / Path(file).name if file.startswith("rtl/") else ROOT / file for file in design["files"]]
        for source in sources:
            if not source.is_file():
                fail(f"{source} not found")
        sources += [ROOT / file for file in MEMORY_MODELS] + [ROOT / SEQUENTIAL_MODELS]

    folder.mkdir(parents=True, exist_ok=True)
    (folder / "lookup_probes.svh").write_text("\n".join(probes) + "\n")
    order = write_case(folder)
    binary = build(sources + bench, folder, folder / "obj", arguments.build_timeout)
    returncode, lines = run(binary, folder, arguments.timeout)

    banks, problems = lookups(returncode, lines, order)
    farthest, (length, lane), over = report(banks, paths, macros, arguments.limit)
    problems += over
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS bank {farthest} ({macros[farthest]}) is the farthest, {length:.1f} um from lane {lane} on "
          f"{Path(arguments.layout).name}, and answers in {banks[farthest][2]} cycles, limit {arguments.limit}; "
          f"every bank within the limit ({label})")


if __name__ == "__main__":
    main()
