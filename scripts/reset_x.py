#!/usr/bin/env python3
"""Four-state reset check of a synthesized or routed hdec netlist in Icarus Verilog."""

import argparse
import collections
import concurrent.futures
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gate_netlist as gn  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CONTROLS = ["s_axis_tready", "m_axis_tvalid", "ring_out_valid"]
EXCLUDED = {
    "m_axis_tdata": "qualified by m_axis_tvalid",
    "m_axis_tkeep": "qualified by m_axis_tvalid",
    "m_axis_tlast": "qualified by m_axis_tvalid",
    "m_axis_tuser": "qualified by m_axis_tvalid",
    "ring_out_data": "qualified by ring_out_valid",
    "scan_out": "scan test only, last flop of each chain",
}
SCENARIOS = {
    "joint": "core_rst_n and ring_rst_n asserted together from power-up and released together",
    "core_alone": "ring reset and running with the core clock held still, then core_rst_n asserted and released",
    "ring_alone": "joint reset and both domains running, then ring_rst_n asserted and released",
}
JUDGED = {
    "joint": {name: ["in_reset", "after_reset"] for name in CONTROLS},
    "core_alone": {
        "s_axis_tready": ["core_reset", "after_reset"],
        "m_axis_tvalid": ["core_reset", "after_reset"],
        "ring_out_valid": ["ring_reset", "ring_running", "core_reset", "after_reset"],
    },
    "ring_alone": {name: ["power_up", "ring_reset", "after_reset"] for name in CONTROLS},
}
FLOP_RULES = {
    "joint": "reported only, the data path registers have no reset",
    "core_alone": "a core flop known after the joint reset must be known, since the core reset alone must clear "
                  "the core. Ring flops are reported only, because the ring was reset beside an unknown core and "
                  "its capture registers without reset may keep unknown core data until the next access",
    "ring_alone": "a flop known after the joint reset must stay known through the ring reset",
}
REPORTED_DOMAINS = {"core_alone": {"ring_clk"}, "ring_alone": set()}

CONTROL_LINE = re.compile(r"^control (\S+) (\S+) samples (\d+) unknown (\d+) high (\d+)$")
EXCLUDED_LINE = re.compile(r"^excluded (\S+) unknown (\d+) of (\d+)$")
FLOP_LINE = re.compile(r"^flops (\d+) unknown (\d+)$")
VERDICT_LINE = re.compile(r"^reset_x_tb: (pass|fail), scenario (\w+)")


def probes(netlist, path):
    flops = [instance for instance in netlist.instances.values() if gn.is_flop(instance.cell_type)]
    lines = []
    for instance in flops:
        reference = f"dut.{gn.escape(instance.name)}.QN"
        label = instance.name.replace("\\", "\\\\").replace('"', '\\"').replace("%", "%%")
        lines.append(f"flop_count = flop_count + 1;\n"
                     f"if ({reference} !== 1'b0 && {reference} !== 1'b1) begin\n"
                     f"  flop_unknown = flop_unknown + 1;\n"
                     f"  $fdisplay(unknown_list, \"{label}\");\n"
                     f"end\n")
    path.write_text("".join(lines))
    return flops


def simulate(build, scenario):
    folder = build / scenario
    folder.mkdir(exist_ok=True)
    started = time.time()
    result = subprocess.run(["vvp", "-n", str(build / "reset_x.vvp"), f"+scenario={scenario}"],
                            capture_output=True, text=True, cwd=folder)
    (folder / "simulation.log").write_text(result.stdout + result.stderr)
    return result, time.time() - started


def read_report(output):
    report = {"controls": {}, "excluded": {}, "flops": None, "verdict": None, "scenario": None}
    for line in output.splitlines():
        line = line.strip()
        if CONTROL_LINE.match(line):
            name, phase, *figures = CONTROL_LINE.match(line).groups()
            report["controls"][(name, phase)] = tuple(int(value) for value in figures)
        elif EXCLUDED_LINE.match(line):
            name, unknown, width = EXCLUDED_LINE.match(line).groups()
            report["excluded"][name] = (int(unknown), int(width))
        elif FLOP_LINE.match(line):
            report["flops"] = tuple(int(value) for value in FLOP_LINE.match(line).groups())
        elif VERDICT_LINE.match(line):
            report["verdict"], report["scenario"] = VERDICT_LINE.match(line).groups()
    return report


def unit_of(instance):
    if instance.source:
        return instance.source
    if "." in instance.name:
        return instance.name.split(".")[0]
    return "unnamed"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--build", help="work folder, default build/gatesim_own/reset_<netlist stem>")
    parser.add_argument("--cells", choices=["kit", "own"], default="kit", help="flop and clock-gate views")
    parser.add_argument("--jobs", type=int, default=3, help="scenarios simulated at once")
    arguments = parser.parse_args()

    netlist_path = Path(arguments.netlist).absolute()
    build = Path(arguments.build) if arguments.build else ROOT / "build/gatesim_own" / f"reset_{netlist_path.stem}"
    build = build.absolute()
    build.mkdir(parents=True, exist_ok=True)
    errors = []

    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True)
    if version.returncode not in (0, 1) or "Icarus Verilog" not in version.stdout:
        print("reset_x: fail, iverilog is not available")
        return 1
    print(f"reset_x: {version.stdout.splitlines()[0]}")

    started = time.time()
    try:
        netlist = gn.Netlist(netlist_path)
    except (OSError, ValueError) as problem:
        print(f"reset_x: fail, cannot read {netlist_path}: {problem}")
        return 1
    for name in CONTROLS:
        if name not in netlist.outputs:
            errors.append(f"{name} is not an output of {netlist.module}")
            continue
        kind, item, inversions = netlist.trace_back(name)
        if kind == "cell":
            source = f"{item[0].cell_type} {item[0].name} pin {item[1]}"
        else:
            source = f"{kind} {item}"
        print(f"reset_x: {name} is driven by {source}, {inversions} inversions")
    flops = probes(netlist, build / "flop_probes.vh")
    domains = {instance.name: netlist.clock_root(instance.net("CLK")) or "unclocked" for instance in flops}
    print(f"reset_x: netlist {netlist_path}, {len(netlist.instances)} cells, {len(flops)} flops, "
          f"read in {time.time() - started:.1f} s")

    models = gn.model_files(ROOT, arguments.cells)
    try:
        missing = gn.missing_models(netlist.cell_types(), models)
    except FileNotFoundError as problem:
        print(f"reset_x: fail, model file {problem} is missing")
        return 1
    if missing:
        print(f"reset_x: fail, no simulation model for {' '.join(missing)}")
        return 1
    simulation_view = build / "netlist_sim.v"
    gn.simulation_netlist(netlist_path, simulation_view)

    log = build / "icarus.log"
    command = ["iverilog", "-g2012", "-s", "reset_x_tb", "-I", str(build), "-o", str(build / "reset_x.vvp"),
               str(ROOT / "tb/reset_x_tb.v"), str(simulation_view)] + [str(path) for path in models]
    started = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        built = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=build)
    compiled = time.time() - started
    if built.returncode != 0:
        print(f"reset_x: fail, iverilog exited with {built.returncode}, see {log}")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        runs = dict(zip(SCENARIOS, pool.map(lambda scenario: simulate(build, scenario), SCENARIOS)))
    print(f"reset_x: {arguments.cells} flop views, iverilog {compiled:.0f} s, vvp "
          + ", ".join(f"{scenario} {elapsed:.0f} s" for scenario, (_, elapsed) in runs.items()))

    reports = {}
    for scenario, (result, _) in runs.items():
        if result.returncode != 0:
            errors.append(f"{scenario}: vvp exited with {result.returncode}, see {build / scenario / 'simulation.log'}")
            continue
        reports[scenario] = read_report(result.stdout)
        if reports[scenario]["scenario"] not in (None, scenario):
            errors.append(f"{scenario}: the testbench ran scenario {reports[scenario]['scenario']}")

    for scenario, description in SCENARIOS.items():
        print(f"reset_x: {scenario}, {description}")
    print("scenario    output          phase         samples  unknown  high")
    for scenario, report in reports.items():
        for name in CONTROLS:
            for phase in JUDGED[scenario][name]:
                when = phase.replace("_", " ")
                if (name, phase) not in report["controls"]:
                    errors.append(f"{scenario}: no samples of {name} in phase {when}")
                    continue
                count, unknown, high = report["controls"][(name, phase)]
                print(f"{scenario:11s} {name:15s} {phase:12s} {count:8d} {unknown:8d} {high:5d}")
                if count == 0:
                    errors.append(f"{scenario}: {name} was never sampled in phase {when}")
                if unknown:
                    errors.append(f"{scenario}: {name} is X or Z in {unknown} of {count} samples in phase {when}")
                if high:
                    errors.append(f"{scenario}: {name} is high in {high} of {count} samples in phase {when}, "
                                  f"expected low while idle")

    print("excluded outputs (unknown bits at the end, " + ", ".join(reports) + "):")
    for name, reason in EXCLUDED.items():
        figures = []
        width = 0
        for scenario, report in reports.items():
            unknown, width = report["excluded"].get(name, (-1, width))
            figures.append(f"{unknown:4d}")
            if unknown < 0:
                errors.append(f"{scenario}: no report for {name}")
        print(f"  {name:14s} {' '.join(figures)} of {width:3d}  {reason}")

    unknown_sets = {}
    for scenario, report in reports.items():
        if report["flops"] is None or report["verdict"] is None:
            errors.append(f"{scenario}: the testbench did not finish its report")
            continue
        count, unknown = report["flops"]
        if count != len(flops):
            errors.append(f"{scenario}: testbench probed {count} flops, netlist has {len(flops)}")
        names = set((build / scenario / "unknown_flops.txt").read_text().split())
        unknown_sets[scenario] = names
        by_domain = collections.Counter(domains.get(name, "unclocked") for name in names)
        split = ", ".join(f"{domain} {number}" for domain, number in sorted(by_domain.items()))
        print(f"reset_x: {scenario} flops {count}, unknown at the end {unknown} ({split or 'none'})")
        if report["verdict"] != "pass" and not any(problem.startswith(f"{scenario}:") for problem in errors):
            errors.append(f"{scenario}: testbench reported a failure")

    if "joint" in unknown_sets:
        print(f"reset_x: joint flop rule, {FLOP_RULES['joint']}, by unit (instance prefix or source file):")
        units = collections.Counter(unit_of(netlist.instances[name]) for name in unknown_sets["joint"]
                                    if name in netlist.instances)
        for unit, number in units.most_common():
            print(f"  {unit:28s} {number:6d}")
    reported_total = 0
    for scenario in ["core_alone", "ring_alone"]:
        print(f"reset_x: {scenario} flop rule, {FLOP_RULES[scenario]}")
        if scenario not in unknown_sets or "joint" not in unknown_sets:
            errors.append(f"{scenario}: the flop rule cannot be applied without its own and the joint flop report")
            continue
        extra = sorted(unknown_sets[scenario] - unknown_sets["joint"])
        reported = [name for name in extra if domains.get(name) in REPORTED_DOMAINS[scenario]]
        extra = [name for name in extra if name not in reported]
        reported_total += len(reported)
        print(f"reset_x: {scenario} {len(extra)} flops known after the joint reset and unknown here"
              + (f", {len(reported)} more reported only, first {reported[0]}" if reported else ""))
        if extra:
            by_domain = collections.Counter(domains.get(name, "unclocked") for name in extra)
            errors.append(f"{scenario}: {len(extra)} flops known after the joint reset are unknown ("
                          + ", ".join(f"{domain} {number}" for domain, number in sorted(by_domain.items()))
                          + f"), first {extra[0]}")
            units = collections.Counter(unit_of(netlist.instances[name]) for name in extra)
            for unit, number in units.most_common(10):
                print(f"  {unit:28s} {number:6d}")

    if errors:
        for problem in errors:
            print(f"reset_x: error: {problem}")
        print(f"reset_x: fail, {len(errors)} problems on {netlist_path.name}")
        return 1
    print(f"reset_x: pass, {len(CONTROLS)} control outputs known and low in and after reset in "
          f"{len(SCENARIOS)} scenarios on {netlist_path.name}, {reports['joint']['flops'][1]} of "
          f"{reports['joint']['flops'][0]} flops unknown after the joint reset and none more after a single reset"
          + (f" but {reported_total} reported ring flops" if reported_total else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
