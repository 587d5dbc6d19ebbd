#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan plan."""

import argparse
import re
import sys
from collections import Counter, defaultdict

MACROS = {
    "fakeram7_2048x39": 8,
    "fakeram7_256x34": 8,
    "fakeregfile_32x46": 1,
    "fakeram_256x64": 2,
    "fakeram_256x128": 2,
}
UTILIZATION = (0.45, 0.60)
STARTING_UTILIZATION = (0.495, 0.505)
ASPECT = (1.49, 1.51)
PAIR_CHANNEL = (12.0, 16.0)
BANK_CHANNEL = (30.0, 40.0)
CHAINS = 16
RING_CHAIN = 15
M7_SPACING = 0.032
TOLERANCE = 0.002

# a miss listed in the open items under a key with this prefix (a key of the project's own, without a colon) is
# reported and does not fail
PENDING_PREFIX = "floorplan_"


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def read_plan(path):
    plan = defaultdict(list)
    for line in open(path):
        words = line.split()
        if words:
            plan[words[0]].append(words[1:])
    return plan


def box(words):
    return tuple(float(word) for word in words)


def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def read_synth_area(path):
    for line in open(path):
        match = re.match(r"\s*Chip area for module '\\hdec': ([0-9.]+)", line)
        if match:
            return float(match[1])
    raise ValueError(f"no chip area for hdec in {path}")


def check(settings, plan, synth_area):
    failures = []
    die = box(plan["die"][0])
    core = box(plan["core"][0])
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    # outline and utilization
    if settings.get("DIE_AREA") and box(settings["DIE_AREA"].split()) != die:
        failures.append(f"die {die} differs from DIE_AREA {settings['DIE_AREA']}")
    if settings.get("CORE_AREA") and box(settings["CORE_AREA"].split()) != core:
        failures.append(f"core {core} differs from CORE_AREA {settings['CORE_AREA']}")
    aspect = core_width / core_height
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        failures.append(f"core aspect {aspect:.2f} outside {ASPECT}")
    utilization = float(plan["instance_area"][0][0]) / (core_width * core_height)
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        failures.append(f"utilization {utilization:.3f} outside {UTILIZATION}")
    starting = synth_area / (core_width * core_height)
    if not STARTING_UTILIZATION[0] <= starting <= STARTING_UTILIZATION[1]:
        failures.append(("starting_utilization",
                         f"starting utilization {starting:.4f} of the synthesized cells and macros outside {STARTING_UTILIZATION}"))

    # macros
    macros = [(name, master, orient, box(rest)) for name, master, orient, *rest in plan["macro"]]
    found = Counter(master for _, master, _, _ in macros)
    for master, count in MACROS.items():
        if found[master] != count:
            failures.append(f"{found[master]} instances of {master}, the plan has {count}")
    for name, master, orient, place in macros:
        if place[0] < core[0] or place[1] < core[1] or place[2] > core[2] or place[3] > core[3]:
            failures.append(f"{name} leaves the core")
        if master in ("fakeram_256x64", "fakeram_256x128", "fakeregfile_32x46") and orient != "R0":
            failures.append(f"{name} is {orient}, the plan has R0")

    # data banks: mirrored pairs in the east two thirds, centred, pins facing the pair channel
    banks = sorted((place for _, master, _, place in macros if master == "fakeram7_2048x39"), key=lambda place: place[0])
    orients = [orient for _, master, orient, place in sorted(macros, key=lambda macro: macro[3][0]) if master == "fakeram7_2048x39"]
    if orients != ["MY", "R0"] * 4:
        failures.append(f"bank orientations west to east are {orients}, the plan has MY R0 four times")
    if banks:
        if banks[0][0] < core[0] + core_width / 3 - 5.0:
            failures.append(f"the bank row starts at x = {banks[0][0]}, west of the east two thirds")
        for left, right in zip(banks[0::2], banks[1::2]):
            channel = right[0] - left[2]
            if not PAIR_CHANNEL[0] <= channel <= PAIR_CHANNEL[1]:
                failures.append(f"pair channel at x = {left[2]} is {channel:.2f} um wide")
        for place in banks:
            south, north = place[1] - core[1], core[3] - place[3]
            if not (BANK_CHANNEL[0] <= south <= BANK_CHANNEL[1] and BANK_CHANNEL[0] <= north <= BANK_CHANNEL[1]):
                failures.append(f"bank at x = {place[0]} leaves south and north channels of {south:.1f} and {north:.1f} um")

    # descriptor columns face each other
    descriptors = sorted((place[0], orient) for _, master, orient, place in macros if master == "fakeram7_256x34")
    columns = sorted({(x, orient) for x, orient in descriptors})
    if [orient for _, orient in columns] != ["MY", "R0"]:
        failures.append(f"descriptor columns are {columns}, the plan has an MY column west of an R0 column")

    # keep-outs: no row within the halo of a macro
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    if halo_x < 1.0 or halo_y < 1.0:
        failures.append(f"macro keep-out of {halo_x} x {halo_y} um is below 1 um")
    rows = [box(words) for words in plan["row"]]
    for name, _, _, place in macros:
        keep_out = (place[0] - halo_x + TOLERANCE, place[1] - halo_y + TOLERANCE, place[2] + halo_x - TOLERANCE, place[3] + halo_y - TOLERANCE)
        crossing = sum(overlaps(row, keep_out) for row in rows)
        if crossing:
            failures.append(f"{crossing} rows enter the keep-out of {name}")

    # pins by side
    middle = (die[0] + die[2]) / 2
    for name, layer, *rest in plan["pin"]:
        place = box(rest)
        if name.startswith("s_axis_"):
            side, good = "west", abs(place[0] - die[0]) < TOLERANCE
        elif name.startswith("m_axis_"):
            side, good = "east", abs(place[2] - die[2]) < TOLERANCE
        else:
            side = "south, within the middle third"
            good = abs(place[1] - die[1]) < TOLERANCE and abs((place[0] + place[2]) / 2 - middle) < (die[2] - die[0]) / 6
        if not good:
            failures.append(f"pin {name} at {place} is not on the {side} edge")
        if layer not in [f"M{index}" for index in range(1, 8)]:
            failures.append(f"pin {name} is on {layer}")

    # routing layers
    if settings.get("MAX_ROUTING_LAYER") != "M7":
        failures.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, signals route up to M7")
    if settings.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
        failures.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")

    # reserved M7 tracks: every third from the first at or after the core origin, across the die
    tracks = [float(word) for word in plan["m7_tracks"][0]]
    first = next(index for index, x in enumerate(tracks) if x >= core[0] - TOLERANCE)
    reserved = tracks[first::3]
    obstructions = sorted(box(rest) for layer, *rest in plan["obstruction"] if layer == "M7")
    centres = {round((place[0] + place[2]) / 2, 3) for place in obstructions if place[1] <= die[1] and place[3] >= die[3]}
    missing = [x for x in reserved if round(x, 3) not in centres]
    if missing:
        failures.append(f"{len(missing)} of {len(reserved)} reserved M7 tracks have no full-height obstruction, the first at x = {missing[0]}")
    extra = len(obstructions) - len(reserved)
    if extra > 0:
        failures.append(f"{extra} M7 obstructions beyond the reserved tracks")
    width = min((place[2] - place[0] for place in obstructions), default=0.032)
    for net, layer, *rest in plan["supply"]:
        place = box(rest)
        for x in reserved:
            if place[0] < x + width / 2 + M7_SPACING - TOLERANCE and place[2] > x - width / 2 - M7_SPACING + TOLERANCE:
                failures.append(f"{net} M7 shape {place} sits on or beside the reserved track at x = {x}")
                break

    # scan
    flops, scan = (int(word) for word in plan["flops"][0][::2])
    if scan != flops:
        failures.append(f"{flops - scan} of {flops} flops are not stitched scan flops")
    chains = {int(index): (int(length), start) for index, length, start in plan["chain"]}
    if sorted(chains) != list(range(CHAINS)):
        failures.append(f"chains {sorted(chains)}, the plan has {CHAINS}")
    for index, (length, start) in chains.items():
        if length == 0 or start != f"scan_in[{index}]":
            failures.append(f"chain {index} has {length} flops from {start}")
    core_lengths = [length for index, (length, _) in chains.items() if index != RING_CHAIN]
    if core_lengths and max(core_lengths) - min(core_lengths) > 0.02 * max(core_lengths) + 2:
        failures.append(f"core chains range from {min(core_lengths)} to {max(core_lengths)} flops")
    if sum(length for length, _ in chains.values()) != scan:
        failures.append(f"the chains hold {sum(length for length, _ in chains.values())} of {scan} scan flops")

    summary = (f"core {core_width:.2f} x {core_height:.2f} um, starting utilization {starting:.4f}, "
               f"placed utilization {utilization:.3f}, {len(macros)} macros, "
               f"{len(plan['pin'])} pins, {len(reserved)} reserved M7 tracks, {scan} scan flops in {len(chains)} chains")
    return failures, summary


def read_pending(path):
    listed = {}
    for line in open(path):
        words = line.split(None, 1)
        if words and words[0].startswith(PENDING_PREFIX):
            listed[words[0][len(PENDING_PREFIX):]] = words[1].strip() if len(words) > 1 else ""
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="the flow's settings (flow/config.mk)")
    parser.add_argument("--report", required=True, help="the plan report that flow/ci_checks.tcl writes")
    parser.add_argument("--synth-stat", required=True, help="the synthesis area report (synth_stat.txt)")
    parser.add_argument("--pending", required=True, help="the open items (signoff/pending)")
    args = parser.parse_args()
    try:
        synth_area = read_synth_area(args.synth_stat)
        listed = read_pending(args.pending)
    except (OSError, ValueError) as problem:
        print(f"FAIL {problem}")
        print("check_floorplan: fail")
        return 1
    found, summary = check(read_settings(args.flow), read_plan(args.report), synth_area)
    print(summary)
    failures = []
    for failure in found:
        key, text = failure if isinstance(failure, tuple) else (None, failure)
        if key in listed:
            print(f"MISS {text}, listed as open: {listed.pop(key)}")
        else:
            failures.append(text)
    for key in listed:
        failures.append(f"open item {PENDING_PREFIX}{key} names no miss, so its row must go")
    for failure in failures:
        print(f"FAIL {failure}")
    print("check_floorplan: " + ("fail" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
