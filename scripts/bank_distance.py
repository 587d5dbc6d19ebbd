import argparse
import os
import re
import statistics
import sys
from collections import defaultdict

import odb

BANK_MACRO = "fakeram7_2048x39"
REQUEST_PINS = ("addr_in", "ce_in", "we_in", "wd_in")
RETURN_PINS = ("rd_out",)
RETURN_WORD = 32


def finish(failures):
    for failure in failures:
        print(f"bank_distance: fail {failure}")
    if not failures:
        print("bank_distance: pass")
    sys.stdout.flush()
    os._exit(1 if failures else 0)


def rtl_name(inst):
    return inst.getName().replace("\\", "").split("$")[0]


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def mean_point(points):
    return (statistics.fmean(x for x, _ in points), statistics.fmean(y for _, y in points))


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def lane_of(name):
    if match := re.fullmatch(r"u_xbar\.port_(?:entry|bank)\[(\d+)\]\[\d+\]|u_xbar\.port_valid\[(\d+)\]", name):
        return "request", int(match[1] or match[2])
    if match := re.fullmatch(r"u_xbar\.ret_(?:valid|fatal)\[(\d+)\]", name):
        return "return", int(match[1])
    if match := re.fullmatch(r"u_xbar\.ret_data\[(\d+)\]", name):
        return "return", int(match[1]) // RETURN_WORD
    return None


parser = argparse.ArgumentParser(prog="bank_distance.py",
                                 description="Manhattan path from every lane to every data bank macro")
parser.add_argument("odb", help="placed or routed database")
parser.add_argument("--banks", type=int, default=8)
parser.add_argument("--lanes", type=int, default=3)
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
print(f"bank_distance: {args.odb}")

# crossbar lane registers and bank macros
lane_cells = defaultdict(list)
macros = defaultdict(list)
unplaced = []
for inst in block.getInsts():
    name = rtl_name(inst)
    if inst.getMaster().getName() == BANK_MACRO:
        match = re.match(r"g_bank\[(\d+)\]\.", name)
        macros[int(match[1]) if match else name].append(inst)
    elif (side := lane_of(name)) is not None:
        lane_cells[side].append(inst)
    else:
        continue
    if not inst.isPlaced():
        unplaced.append(name)

failures = []
if unplaced:
    failures.append(f"{len(unplaced)} lane registers or bank macros are not placed, such as {unplaced[0]}")
for bank in range(args.banks):
    if len(macros.get(bank, [])) != 1:
        failures.append(f"bank {bank} has {len(macros.get(bank, []))} {BANK_MACRO} instances")
stray = sorted(str(key) for key in macros if key not in range(args.banks))
if stray:
    failures.append(f"{BANK_MACRO} instances outside banks 0 to {args.banks - 1}: {', '.join(stray)}")
for side in ("request", "return"):
    for lane in range(args.lanes):
        if not lane_cells[side, lane]:
            failures.append(f"no {side} register of lane {lane} in u_xbar")
if failures:
    finish(failures)

# points
# a lane is placed at the mean centre of its request port registers on one side and of its return
# registers on the other, and a macro at the mean centre of its request pins and of its read data pins
lanes = {key: mean_point([centre(inst.getBBox()) for inst in cells]) for key, cells in lane_cells.items()}
pins = {}
for bank in range(args.banks):
    inst = macros[bank][0]
    for side, names in (("request", REQUEST_PINS), ("return", RETURN_PINS)):
        points = [centre(iterm.getBBox()) for iterm in inst.getITerms()
                  if re.sub(r"\[\d+\]$", "", iterm.getMTerm().getName()) in names]
        if not points:
            finish([f"{inst.getName()} has none of the pins {', '.join(names)}"])
        pins[side, bank] = mean_point(points)

# paths
farthest = None
for bank in range(args.banks):
    macro = rtl_name(macros[bank][0])
    for lane in range(args.lanes):
        request = manhattan(lanes["request", lane], pins["request", bank]) / dbu
        back = manhattan(pins["return", bank], lanes["return", lane]) / dbu
        print(f"bank_distance: bank {bank} lane {lane} macro {macro} "
              f"request {request:.1f} return {back:.1f} path {request + back:.1f}")
        if farthest is None or request + back > farthest[0]:
            farthest = (request + back, bank, lane, macro)
print(f"bank_distance: farthest bank {farthest[1]} ({farthest[3]}), {farthest[0]:.1f} um from lane {farthest[2]}")
finish([])
