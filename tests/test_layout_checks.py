import argparse
import bisect
import os
import re
import subprocess
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OPENROAD = ["openroad", "-python", "-no_splash", "-no_init"]


def load():
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    return db, db.getChip().getBlock()


def save(db, name):
    path = os.path.join(args.work, name)
    odb.write_db(db, path)
    db.destroy(db)
    return path


def check(script, database, *options):
    result = subprocess.run(OPENROAD + [os.path.join(ROOT, "scripts", script), database, *options],
                            capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines(), result.stderr


results = []


def expect(case, verdict, script, database, *options, message=""):
    status, lines, errors = check(script, database, *options)
    prefix = script.removesuffix(".py") + ":"
    if verdict == "pass":
        seen = status == 0 and f"{prefix} pass" in lines
    else:
        seen = status == 1 and any(line.startswith(f"{prefix} fail") and message in line for line in lines)
    print(f"{case}: expected {verdict}, status {status}, {'ok' if seen else 'WRONG'}")
    for line in lines[-4:]:
        print(f"    {line}")
    if not seen and errors:
        print(errors[-2000:])
    results.append(seen)
    return lines


parser = argparse.ArgumentParser(prog="test_layout_checks.py")
parser.add_argument("odb")
parser.add_argument("--work", default=os.path.join(ROOT, "build", "layout_checks"))
# openroad -python turns every SystemExit into status 1, so the status of a usage error is passed on by hand
try:
    args = parser.parse_args()
except SystemExit as error:
    sys.stdout.flush()
    os._exit(error.code)
if not os.path.isfile(args.odb):
    print(f"test_layout_checks: no database {args.odb}")
    sys.stdout.flush()
    os._exit(1)
os.makedirs(args.work, exist_ok=True)

# good database
expect("vt on the design", "pass", "check_vt.py", args.odb)
lines = expect("utilization on the design at 70%", "pass", "check_utilization.py", args.odb, "--max", "70")
expect("m7 on the design", "pass", "check_m7.py", args.odb)

# utilization limit just under the measured figure
figure = next(float(match[1]) for line in lines if (match := re.search(r"/ core = ([\d.]+)%", line)))
expect("utilization under its own figure", "fail", "check_utilization.py", args.odb, "--max", f"{figure - 0.5:.2f}")

# SLVT on two cells of every five
db, block = load()
swapped = 0
for index, inst in enumerate(block.getInsts()):
    name = inst.getMaster().getName()
    if index % 5 < 2 and inst.getMaster().getType() == "CORE" and re.search(r"_[LR]$", name):
        master = db.findMaster(re.sub(r"_[LR]$", "_SL", name))
        if master is not None and inst.swapMaster(master):
            swapped += 1
print(f"test_layout_checks: {swapped} masters swapped to SLVT")
expect("vt with swapped masters", "fail", "check_vt.py", save(db, "slvt_swapped.odb"))

# M7 shapes on and beside a reserved track
db, block = load()
m7 = db.getTech().findLayer("M7")
tracks = sorted(block.findTrackGrid(m7).getGridX())
reserved = tracks[bisect.bisect_left(tracks, block.getCoreArea().xMin())::3]
track = reserved[len(reserved) // 2]
own = track + m7.getPitch()
middle = (block.getDieArea().yMin() + block.getDieArea().yMax()) // 2
half_width = m7.getWidth() // 2
db.destroy(db)


def probe(name, draw):
    db, block = load()
    tech = db.getTech()
    if draw == "special":
        swire = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
        odb.dbSBox_create(swire, tech.findLayer("M7"), track - half_width, middle, track + half_width, middle + 4000,
                          "STRIPE")
        return save(db, name)
    net = odb.dbNet_create(block, "layout_check_probe")
    if draw == "pin":
        pin = odb.dbBPin_create(odb.dbBTerm_create(net, "layout_check_probe"))
        odb.dbBox_create(pin, tech.findLayer("M7"), track - half_width, middle, track + half_width, middle + 400)
        pin.setPlacementStatus("FIRM")
        return save(db, name)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    if draw == "via":
        encoder.newPath(tech.findLayer("M6"), "ROUTED")
        encoder.addPoint(track + 2000, middle)
        encoder.addPoint(track, middle)
        encoder.addTechVia(tech.findVia("VIA67"))
    else:
        encoder.newPath(tech.findLayer("M7"), "ROUTED")
        x = track if draw == "wire" else own
        encoder.addPoint(x, middle)
        encoder.addPoint(x, middle + 4000)
        if draw == "patch":
            encoder.addRect(track - own - 2 * half_width, -200, 0, 0)
    encoder.end()
    return save(db, name)


expect("m7 with a signal wire on a reserved track", "fail", "check_m7.py", probe("m7_wire.odb", "wire"))
expect("m7 with a via pad on a reserved track", "fail", "check_m7.py", probe("m7_via.odb", "via"))
expect("m7 with a patch onto a reserved track", "fail", "check_m7.py", probe("m7_patch.odb", "patch"))
expect("m7 with a supply strap on a reserved track", "fail", "check_m7.py", probe("m7_special.odb", "special"))
expect("m7 with a block pin on a reserved track", "fail", "check_m7.py", probe("m7_pin.odb", "pin"))
expect("m7 with a signal wire on the next own track", "pass", "check_m7.py", probe("m7_own.odb", "own"))

# bus plan with a bank valid wire on a reserved M7 track
db, block = load()
plan = os.path.join(args.work, "bus_plan.rst")
if any(net.getWire() is not None for net in block.getNets()):
    expect("bus plan on the design", "pass", "bus_plan.py", args.odb, "--out", plan)
    register = next(inst for inst in block.getInsts()
                    if re.fullmatch(r"u_xbar\.bk_valid\[\d+\]", inst.getName().replace("\\", "").split("$")[0]))
    driver = next(iterm for iterm in register.getITerms()
                  if iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getWire() is not None)
    box = driver.getBBox()
    x = reserved[min(bisect.bisect_left(reserved, (box.xMin() + box.xMax()) // 2), len(reserved) - 1)]
    y = (box.yMin() + box.yMax()) // 2
    encoder = odb.dbWireEncoder()
    encoder.append(driver.getNet().getWire())
    encoder.newPath(db.getTech().findLayer("M7"), "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x, y + 2000)
    encoder.end()
    print(f"test_layout_checks: M7 wire of {driver.getNet().getName()} added on the reserved track at "
          f"x = {x / block.getDbUnitsPerMicron():.3f} um")
    expect("bus plan with a bus wire on a reserved track", "fail", "bus_plan.py", save(db, "bus_m7.odb"),
           "--out", plan, message="M7 bus segments on or beside a reserved track")
else:
    db.destroy(db)
    print(f"test_layout_checks: bus plan cases skipped, {args.odb} has no routed wires and bus_plan.py "
          "needs a detail-routed database")


# clock gates: the flow's check, which stops the flow when a gate has lost its clock
def gate_check(case, verdict, database):
    script = os.path.join(args.work, "clock_gate_check.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {{{database}}}\n"
                  f"source {{{os.path.join(ROOT, 'flow', 'clock_gate_check.tcl')}}}\n"
                  "check_clock_gates test\n")
    result = subprocess.run(["openroad", "-no_splash", "-exit", script], capture_output=True, text=True)
    lines = (result.stdout + result.stderr).splitlines()
    if verdict == "pass":
        seen = result.returncode == 0 and any("clock_gate_check: test: all" in line for line in lines)
    else:
        seen = result.returncode != 0 and any("clock gates without a driven clock" in line for line in lines)
    print(f"{case}: expected {verdict}, status {result.returncode}, {'ok' if seen else 'WRONG'}")
    for line in [line for line in lines if "clock_gate_check" in line][-2:]:
        print(f"    {line[:300]}")
    results.append(seen)


gate_check("clock gates on the design", "pass", args.odb)
db, block = load()
gate = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG"))
gate.findITerm("CLK").disconnect()
print(f"test_layout_checks: clock pin of {gate.getName()} disconnected")
gate_check("clock gates with one clock pin disconnected", "fail", save(db, "gate_unclocked.odb"))

print(f"test_layout_checks: {sum(results)} passed, {len(results) - sum(results)} failed")
sys.stdout.flush()
os._exit(0 if all(results) else 1)
