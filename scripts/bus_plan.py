import argparse
import bisect
import hashlib
import heapq
import os
import re
import statistics
import sys
import textwrap
from collections import Counter, defaultdict

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCAN_PINS = {"SI", "SE"}
LOGIC_DEPTH = 12
REQUEST_FIELDS = {"bk_valid": 1, "bk_write": 1, "bk_row": 11, "bk_data": 32, "bk_lane": 3}
RETURN_FIELDS = {"ret_valid": 1, "ret_fatal": 1, "ret_data": 32}


def finish(failures):
    for failure in failures:
        print(f"bus_plan: fail {failure}")
    if not failures:
        print("bus_plan: pass")
    sys.stdout.flush()
    os._exit(1 if failures else 0)


def rtl_name(inst):
    return inst.getName().replace("\\", "").split("$")[0]


def is_repeater(master):
    if not master.getName().startswith(("BUF", "INV", "HB", "CKINV")):
        return False
    directions = Counter(mterm.getIoType() for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL")
    return directions == Counter({"INPUT": 1, "OUTPUT": 1})


def sink_kind(iterm):
    master = iterm.getInst().getMaster()
    if master.isBlock():
        return "macro"
    if master.getName().startswith("ICG"):
        return "clock gate"
    if master.isSequential():
        return "register"
    return "logic"


def outputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL"]


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# routed wiring of a net

class Route:
    def __init__(self, net):
        self.layers = Counter()
        self.m7 = []
        self.edges = defaultdict(list)
        self.reached = {}
        self.points = []
        wire = net.getWire()
        if wire is None:
            return
        segments = []
        points = set()
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = point = None
        virtual = False
        while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer().getName()
                virtual = opcode == odb.dbWireDecoder.VWIRE
                point = None
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                here = tuple(decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2])
                points.add(here)
                if point is not None and point != here and not virtual:
                    segments.append((point, here))
                    self.layers[layer] += manhattan(point, here)
                    if layer == "M7":
                        self.m7.append((min(point[0], here[0]), max(point[0], here[0])))
                point = here
            elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                layer = decoder.getLayer().getName()

        # a wire that ends on another splits it
        columns = defaultdict(list)
        rows = defaultdict(list)
        for x, y in points:
            columns[x].append(y)
            rows[y].append(x)
        for values in (*columns.values(), *rows.values()):
            values.sort()
        for (x1, y1), (x2, y2) in segments:
            if x1 == x2:
                low, high = sorted((y1, y2))
                line = columns[x1]
                stops = [(x1, y) for y in line[bisect.bisect_left(line, low):bisect.bisect_right(line, high)]]
            else:
                low, high = sorted((x1, x2))
                line = rows[y1]
                stops = [(x, y1) for x in line[bisect.bisect_left(line, low):bisect.bisect_right(line, high)]]
            for first, second in zip(stops, stops[1:]):
                self.edges[first].append((second, manhattan(first, second)))
                self.edges[second].append((first, manhattan(first, second)))
        self.points = sorted(points)

    def node(self, iterm):
        box = iterm.getBBox()

        def gap(point):
            return (max(box.xMin() - point[0], 0, point[0] - box.xMax())
                    + max(box.yMin() - point[1], 0, point[1] - box.yMax()))
        return min(self.points, key=gap)

    def distance(self, driver, sink):
        if not self.points:
            return None
        start = self.node(driver)
        if start not in self.reached:
            reached = {start: 0}
            queue = [(0, start)]
            while queue:
                length, here = heapq.heappop(queue)
                if length > reached[here]:
                    continue
                for there, step in self.edges[here]:
                    if length + step < reached.get(there, length + step + 1):
                        reached[there] = length + step
                        heapq.heappush(queue, (length + step, there))
            self.reached[start] = reached
        return self.reached[start].get(self.node(sink))


routes = {}


def route(net):
    if net.getId() not in routes:
        routes[net.getId()] = Route(net)
    return routes[net.getId()]


def span(driver, sink):
    length = route(driver.getNet()).distance(driver, sink)
    if length is None:
        counts["manhattan"] += 1
        return manhattan(centre(driver.getBBox()), centre(sink.getBBox()))
    return length


# repeater trees
# a scan-in pin ends no bus, and a buffer that serves only the scan chain is dropped

def follow(driver, depth=0):
    stage = {"driver": driver, "ends": [], "next": []}
    for sink in driver.getNet().getITerms():
        if sink == driver or not sink.isInputSignal() or sink.getMTerm().getName() in SCAN_PINS:
            continue
        inst = sink.getInst()
        if is_repeater(inst.getMaster()) and depth < 64:
            for out in outputs(inst):
                child = follow(out, depth + 1)
                if child is not None:
                    stage["next"].append((sink, child))
        else:
            stage["ends"].append(sink)
    if stage["ends"] or stage["next"]:
        return stage
    return None


def source_of(net):
    for _ in range(64):
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if not is_repeater(inst.getMaster()):
            return inst
        net = [term for term in inst.getITerms() if term.isInputSignal()][0].getNet()
    return None


def loads(ends):
    reached = set()
    seen = set()
    frontier = []
    for end in ends:
        kind = sink_kind(end)
        if kind in ("register", "macro"):
            reached.add(end.getInst().getId())
        elif kind == "logic":
            frontier.append(end.getInst())
    for _ in range(LOGIC_DEPTH):
        following = []
        for inst in frontier:
            if inst.getId() in seen:
                continue
            seen.add(inst.getId())
            for out in outputs(inst):
                for sink in out.getNet().getITerms():
                    if not sink.isInputSignal() or sink.getMTerm().getName() in SCAN_PINS:
                        continue
                    kind = sink_kind(sink)
                    if kind in ("register", "macro"):
                        reached.add(sink.getInst().getId())
                    elif kind == "logic":
                        following.append(sink.getInst())
        frontier = following
    return reached


# arguments and database

parser = argparse.ArgumentParser(prog="bus_plan.py", description="bus plan of the lane-to-bank buses")
parser.add_argument("odb", help="detail-routed database")
parser.add_argument("--out", required=True, help="reStructuredText file to write")
parser.add_argument("--run", help="run label for the first line, for example 'run 7'")
# openroad -python turns every SystemExit into status 1, so the status of a usage error is passed on by hand
try:
    args = parser.parse_args()
except SystemExit as error:
    sys.stdout.flush()
    os._exit(error.code)

if not os.path.isfile(args.odb):
    finish([f"no database {args.odb}"])
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
if db.getTech() is None or db.getChip() is None:
    finish([f"{args.odb} holds no technology or no block"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
insts = {inst.getId(): inst for inst in block.getInsts()}
counts = Counter()
print(f"bus_plan: {args.odb}")

# stations from register names
members = defaultdict(list)
station_of = {}
for inst in insts.values():
    master = inst.getMaster()
    if not (master.isSequential() or master.isBlock()):
        continue
    name = rtl_name(inst)
    station = None
    if match := re.fullmatch(r"u_xbar\.port_(entry|bank|valid)\[(\d+)\](\[\d+\])?", name):
        station = ("lane request port", int(match.group(2)))
    elif (match := re.fullmatch(r"u_xbar\.(bk_\w+)\[(\d+)\]", name)) and match.group(1) in REQUEST_FIELDS:
        station = ("bank port", int(match.group(2)) // REQUEST_FIELDS[match.group(1)])
    elif (match := re.fullmatch(r"u_xbar\.(ret_\w+)\[(\d+)\]", name)) and match.group(1) in RETURN_FIELDS:
        station = ("lane return", int(match.group(2)) // RETURN_FIELDS[match.group(1)])
    elif match := re.fullmatch(r"g_bank\[(\d+)\]\.u_bank\.bk_ret_\w+(\[\d+\])?", name):
        station = ("bank return", int(match.group(1)))
    elif match := re.fullmatch(r"g_bank\[(\d+)\]\.u_bank\.memory\.macro", name):
        station = ("bank macro", int(match.group(1)))
    elif match := re.fullmatch(r"g_bank\[(\d+)\]\.u_bank\.read_(valid|lane)(\[\d+\])?", name):
        station = ("read tag", int(match.group(1)))
    elif match := re.fullmatch(r"g_lane\[(\d+)\]\..*", name):
        station = ("lane", int(match.group(1)))
    if station is not None:
        members[station].append(inst)
        station_of[inst.getId()] = station

lanes = sorted(index for kind, index in members if kind == "lane request port")
banks = sorted(index for kind, index in members if kind == "bank port")
if not lanes or not banks:
    finish([f"no bus registers ({len(lanes)} lane request ports, {len(banks)} bank ports)"])

# the valid bit of a lane request port can lose its name in synthesis; it is then the one unnamed
# register that meets every bank select bit of the lane at the request gates
unnamed = {inst.getId() for inst in insts.values()
           if inst.getMaster().isSequential() and re.fullmatch(r"_\d+_", inst.getName())}
found_valid = {}
for lane in lanes:
    if any(rtl_name(inst).startswith("u_xbar.port_valid") for inst in members[("lane request port", lane)]):
        continue
    selects = [inst for inst in members[("lane request port", lane)] if rtl_name(inst).startswith("u_xbar.port_bank")]
    votes = Counter()
    for select in selects:
        partners = set()
        trees = [tree for out in outputs(select) if (tree := follow(out)) is not None]
        while trees:
            stage = trees.pop()
            trees.extend(child for _, child in stage["next"])
            for end in stage["ends"]:
                for pin in end.getInst().getITerms():
                    if pin != end and pin.isInputSignal() and pin.getNet() is not None:
                        partner = source_of(pin.getNet())
                        if partner is not None and partner.getId() in unnamed:
                            partners.add(partner.getId())
        votes.update(partners)
    valid = [inst_id for inst_id, count in votes.items() if selects and count == len(selects)]
    if len(valid) == 1:
        members[("lane request port", lane)].append(insts[valid[0]])
        station_of[valid[0]] = ("lane request port", lane)
        found_valid[lane] = insts[valid[0]].getName()
    print(f"bus_plan: lane {lane} request valid register: {found_valid.get(lane, f'{len(valid)} candidates')}")


def far_station(kind, index, station):
    if station is None:
        return False
    if kind == "request per lane":
        return station[0] == "bank port"
    if kind == "request per bank":
        return station in (("bank macro", index), ("read tag", index))
    if kind == "return per bank":
        return station[0] == "lane return"
    return station == ("lane", index)


# trace every bus from its registers

buses = [("request per lane", lane, ("lane request port", lane)) for lane in lanes]
buses += [("request per bank", bank, ("bank port", bank)) for bank in banks]
buses += [("return per bank", bank, ("bank return", bank)) for bank in banks]
buses += [("return per lane", lane, ("lane return", lane)) for lane in lanes]

failures = []
results = []
far_members = defaultdict(set)
macro_pins = defaultdict(set)
for kind, index, source in buses:
    registers = sorted(members[source], key=lambda inst: inst.getName())
    result = {"kind": kind, "index": index, "bits": len(registers), "nets": {}, "repeaters": Counter(),
              "first": [], "between": [], "runs": [], "reach": [], "stray": 0, "missed": Counter()}
    for register in registers:
        bit_ends = []
        for out in outputs(register):
            tree = follow(out)
            stack = [(tree, 0)] if tree is not None else []
            while stack:
                stage, routed = stack.pop()
                driver = stage["driver"]
                result["nets"][driver.getNet().getId()] = driver.getNet()
                for sink, child in stage["next"]:
                    length = span(driver, sink)
                    inst = sink.getInst()
                    if inst.getName().startswith("hold"):
                        result["repeaters"]["hold"] += 1
                    elif inst.getMaster().getName().startswith(("INV", "CKINV")):
                        result["repeaters"]["inverter"] += 1
                        counts["synthesis inverter"] += bool(re.fullmatch(r"_\d+_", inst.getName()))
                    else:
                        result["repeaters"]["buffer"] += 1
                    (result["first"] if driver == out else result["between"]).append(length)
                    result["runs"].append(length)
                    stack.append((child, routed + length))
                for sink in stage["ends"]:
                    length = span(driver, sink)
                    result["runs"].append(length)
                    result["reach"].append((manhattan(centre(out.getBBox()), centre(sink.getBBox())), routed + length))
                    bit_ends.append(sink)
                    if sink_kind(sink) == "macro":
                        macro_pins[sink.getInst().getId()].add(sink.getMTerm().getName())

        # far end of the bit, directly or through logic
        reached = loads(bit_ends)
        far = {inst_id for inst_id in reached if far_station(kind, index, station_of.get(inst_id))}
        for inst_id in far:
            far_members[station_of[inst_id]].add(inst_id)
        if not far:
            result["stray"] += 1
            result["missed"].update(re.sub(r"\[\d+\]$", "", rtl_name(insts[inst_id])) for inst_id in reached
                                    if station_of.get(inst_id) != source)

    result["layers"] = Counter()
    result["m7"] = []
    for net in result["nets"].values():
        wiring = route(net)
        result["layers"].update(wiring.layers)
        result["m7"] += wiring.m7
        counts["unrouted"] += net.getWire() is None
    if not result["nets"]:
        failures.append(f"{kind} {index}: no nets traced from its {len(registers)} registers")
    elif sum(result["layers"].values()) == 0:
        failures.append(f"{kind} {index}: {len(result['nets'])} nets traced, none with routed wires")
    results.append(result)
    print(f"bus_plan: {kind} {index}: {len(registers)} registers, {len(result['nets'])} nets, "
          f"{sum(result['repeaters'].values())} repeaters, wire {sum(result['layers'].values()) / dbu:.1f} um")

if failures and len(failures) == len(buses) and all("none with routed wires" in failure for failure in failures):
    failures = [f"none of the {len(buses)} traced buses has routed wires, so {args.odb} is not detail-routed"]
if failures:
    finish(failures)

# document

def table(headers, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell != "" else "     -" for cell in row[1:])
    return lines + [""]


def paragraph(*sentences):
    return textwrap.wrap(" ".join(sentences), 78, break_long_words=False, break_on_hyphens=False) + [""]


def median_max(values):
    if not values:
        return "none"
    return f"{statistics.median(values) / dbu:.1f} / {max(values) / dbu:.1f}"


def label(result):
    side = "lane" if result["kind"].endswith("lane") else "bank"
    return f"{side} {result['index']} {result['kind'].split()[0]}"


def length(value, whole):
    if round(value / dbu) == 0:
        return "0"
    return f"{value / dbu:,.0f} ({100 * value / whole:.0f}%)"


# reserved M7 tracks: every third from the first at or after the core origin, with a wire and its spacing
m7 = db.getTech().findLayer("M7")
m7_tracks = sorted(block.findTrackGrid(m7).getGridX())
m7_first = next(index for index, x in enumerate(m7_tracks) if x >= block.getCoreArea().xMin())
reserved = m7_tracks[m7_first::3]
m7_clearance = m7.getWidth() + m7.getSpacing()
on_reserved = []
for result in results:
    for x1, x2 in result["m7"]:
        index = bisect.bisect_right(reserved, x1 - m7_clearance)
        if index < len(reserved) and reserved[index] < x2 + m7_clearance:
            on_reserved.append((result, x1))
if on_reserved:
    finish([f"{len(on_reserved)} M7 bus segments on or beside a reserved track, the first at x = "
            f"{on_reserved[0][1] / dbu:.3f} um"])

layers = sorted({layer for result in results for layer in result["layers"]},
                key=lambda name: db.getTech().findLayer(name).getRoutingLevel())
layer_total = Counter()
repeater_total = Counter()
for result in results:
    layer_total.update(result["layers"])
    repeater_total.update(result["repeaters"])
total_wire = sum(layer_total.values())
worst = max(results, key=lambda result: max(result["reach"])[0])
longest = max(results, key=lambda result: max(result["runs"]))
missed = [result for result in results if result["stray"]]
shares = [f"{100 * layer_total[layer] / total_wire:.0f}% on {layer}" for layer in
          sorted(layers, key=lambda layer: -layer_total[layer]) if layer_total[layer] >= 0.005 * total_wire]
shares[0] = shares[0].replace("% on", "% is on")
shares = [", ".join(shares[:-1]), shares[-1]] if len(shares) > 1 else shares
pins = sorted({re.sub(r"\[\d+\]$", "", pin) for names in macro_pins.values() for pin in names})

database = os.path.abspath(args.odb)
shown = os.path.relpath(database, ROOT) if database.startswith(ROOT + os.sep) else database
digest = hashlib.sha256()
with open(database, "rb") as handle:
    for chunk in iter(lambda: handle.read(1 << 22), b""):
        digest.update(chunk)
origin = f"{args.run}, " if args.run else ""

text = [f".. generated by scripts/bus_plan.py from {origin}{shown} (sha256 {digest.hexdigest()[:16]}),"
        " not edited by hand", "", "Bus plan", "========", ""]
text += paragraph(
    "The indexed lookup of Specification, Lookup pipeline, crosses the block on the lane-to-bank buses.",
    "A lane's request port register in the crossbar (edge 3) sends the bank select, row, write flag, write",
    "data and valid of a request to the request selection of every bank, which loads the bank port",
    "register (edge 4). The bank port register drives its macro's address, chip enable and write enable",
    "directly, the write data through the (39,32) encoder, and the bank's read tag registers. Each bank's",
    "return register (edge 6) sends read data, lane, valid and fatal flag to the return selection in front",
    "of the lane return registers (edge 7), and a lane return register loads its lane's return buffer.",
    "These registers are the stations of the buses. The figures are measured on the routed database named",
    "in the first line.")
text += paragraph(
    f"The traced buses carry {total_wire / dbu / 1000:,.2f} mm of routed wire, of which",
    f"{shares[0]} and {shares[-1]}." if len(shares) > 1 else f"{shares[0]}.",
    f"They hold {sum(repeater_total.values()):,} buffers and inverters, of which {repeater_total['hold']:,} are",
    f"hold buffers. The longest reach from a register to a load is {max(worst['reach'])[0] / dbu:.1f} um",
    f"(Manhattan) on the {label(worst)} bus, and the longest wire without a repeater is",
    f"{max(longest['runs']) / dbu:.1f} um, on the {label(longest)} bus.")
text += paragraph(
    f"Of the {len(reserved):,} reserved M7 tracks (every third M7 track from the core origin), no bus uses",
    f"one: the buses have {layer_total['M7'] / dbu:,.1f} um of wire on M7, in {sum(len(result['m7']) for result in results):,}",
    "segments, and none lies on a reserved track or within one M7 spacing of it.")
if missed:
    text += paragraph("Some bits do not reach their far station within the traced logic. The registers",
                      "that they reach instead can be pipeline stations:")[:-1] + [""]
    text += [f"* {label(result)}, {result['stray']} bits: "
             + (", ".join(f"``{name}``" for name, _ in result["missed"].most_common(4)) or "no register")
             for result in missed] + [""]
else:
    text += paragraph("Every traced bit reaches its far station directly or through logic alone, so the",
                      "buses have no pipeline stations.")

text += ["Stations", "--------", ""]
text += paragraph(
    "A station is given as the mean x, y of its registers' cell centres in um from the die origin, and",
    "in parentheses the width and height of the box around them. A macro is placed by the pins that the",
    f"bank port register reaches without logic ({', '.join(f'``{pin}``' for pin in pins)}), and a lane's",
    "return buffer by the registers that the lane return register reaches.")


def where(station):
    if station[0] == "bank macro":
        points = [centre(iterm.getBBox()) for inst in members[station] for iterm in inst.getITerms()
                  if iterm.getMTerm().getName() in macro_pins[inst.getId()]]
    elif station[0] == "lane":
        points = [centre(insts[inst_id].getBBox()) for inst_id in far_members[station]]
    else:
        points = [centre(inst.getBBox()) for inst in members[station]]
    if not points:
        return "not found"
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (f"{statistics.fmean(xs) / dbu:.1f}, {statistics.fmean(ys) / dbu:.1f} "
            f"({(max(xs) - min(xs)) / dbu:.1f} x {(max(ys) - min(ys)) / dbu:.1f})")


rows = [[f"lane {lane}", where(("lane request port", lane)), where(("lane return", lane)), where(("lane", lane))]
        for lane in lanes]
text += table(["Lane", "Request port", "Lane return", "Return buffer"], rows, [13, 29, 29, 29])
rows = [[f"bank {bank}", where(("bank port", bank)), where(("bank macro", bank)), where(("read tag", bank)),
         where(("bank return", bank))] for bank in banks]
text += table(["Bank", "Bank port", "Macro pins", "Read tag", "Bank return"], rows, [12, 22, 22, 22, 22])

text += ["Repeaters and reach", "-------------------", ""]
text += paragraph(
    "Distances between a driver and its load are measured along the routed wire, with their median and",
    "maximum over the bus. The distance to the first repeater is taken from the bus register, the next",
    "ones from repeater to repeater. The longest run is the longest wire without a repeater, whether it",
    "ends at a repeater or at a load. The reach is the Manhattan distance from a bus register to a load",
    "at the end of its repeaters, followed by the routed length of the same path.")
rows = []
for result in results:
    reach = max(result["reach"])
    rows.append([label(result), result["bits"], result["repeaters"]["buffer"], result["repeaters"]["inverter"],
                 result["repeaters"]["hold"], median_max(result["first"]), median_max(result["between"]),
                 f"{max(result['runs']) / dbu:.1f}", f"{reach[0] / dbu:.1f} / {reach[1] / dbu:.1f}"])
text += table(["Bus", "Bits", "Buffers", "Inverters", "Hold buffers", "To first (um)", "Between (um)",
               "Longest run (um)", "Reach (um)"], rows)

text += ["Layers", "------", ""]
text += paragraph("Routed length in um on each layer, with its share of the bus.")
rows = []
for result in results:
    wire = sum(result["layers"].values())
    rows.append([label(result), f"{wire / dbu:,.0f}"] + [length(result["layers"][layer], wire) for layer in layers])
rows.append(["all", f"{total_wire / dbu:,.0f}"] + [length(layer_total[layer], total_wire) for layer in layers])
text += table(["Bus", "Wire (um)"] + layers, rows)

text += ["Measurement", "-----------", ""]
bits = {result["kind"]: result["bits"] for result in results}
inverters = (f"all {repeater_total['inverter']} inverters"
             if counts["synthesis inverter"] == repeater_total["inverter"]
             else f"{counts['synthesis inverter']} of the {repeater_total['inverter']} inverters")
lane_bits = sum(rtl_name(inst).startswith("u_xbar.bk_lane") for inst in members[("bank port", banks[0])])
text += paragraph(
    "A bus is the set of registers that the netlist names after their RTL registers: ``u_xbar.port_entry``,",
    "``port_bank`` and ``port_valid`` for a lane request port, the bank's slices of ``u_xbar.bk_valid``,",
    "``bk_write``, ``bk_row``, ``bk_data`` and ``bk_lane`` for a bank port, ``g_bank[b].u_bank.bk_ret_*``",
    "for a bank return register, and the lane's slices of ``u_xbar.ret_valid``, ``ret_fatal`` and",
    f"``ret_data`` for a lane return register ({bits.get('request per lane', 0)},",
    f"{bits.get('request per bank', 0)}, {bits.get('return per bank', 0)} and {bits.get('return per lane', 0)}",
    "bits).",
    *([f"The netlist keeps {lane_bits} of the 3 bits of the lane number, because the rest are constant",
       f"with {len(lanes)} lanes."] if lane_bits < 3 else []),
    *([("The valid register of a lane request port has no name in this netlist. It is taken as the one"
        " unnamed register that meets all of the lane's bank select bits at the request gates ("
        + ", ".join(f"``{name}`` for lane {lane}" for lane, name in sorted(found_valid.items())) + ").")]
      if found_valid else []),
    *([f"No valid register was found for lane {lane}, so its request bus is traced without it."
       for lane in lanes if lane not in found_valid
       and not any(rtl_name(inst).startswith("u_xbar.port_valid") for inst in members[("lane request port", lane)])]))
text += paragraph(
    "From every output of a bus register the nets are followed through buffers and inverters, which are",
    "counted as repeaters, to the first pin of any other cell. Scan-in and scan-enable pins end no trace,",
    "and a repeater that serves only the scan chain is left out. Cells named ``hold*`` are counted as hold",
    f"buffers, and {inverters} come from synthesis. The wiring, the repeaters and the reach cover these traced nets only, and a net that also",
    f"carries a scan connection is counted whole. The logic behind a trace is followed for at most {LOGIC_DEPTH}",
    "cells to the next registers or macros, only to find the far station, and its wiring is not counted.",
    "Not traced are the wiring inside the request and return selection and the (39,32) encoder and",
    "decoder, the feed from the table manager into the lane request port, whose bank and row the table",
    "manager does not register, and the clock and scan wiring.")
if counts["manhattan"] or counts["unrouted"]:
    text += paragraph(
        f"{counts['manhattan']} driver-to-load distances could not be followed on the routed wire and are",
        f"Manhattan distances, and {counts['unrouted']} traced nets have no routed wire.")

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as handle:
    handle.write("\n".join(text).rstrip("\n") + "\n")
print(f"bus_plan: {len(results)} buses, {total_wire / dbu:.1f} um of wire, "
      f"{sum(repeater_total.values())} repeaters, written to {args.out}")
finish([])
