#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import statistics
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "hdec"
VIEWS = {
    "GDS": f"{DESIGN}.gds",
    "abstract LEF": f"{DESIGN}.lef",
    "slow Liberty": f"{DESIGN}_slow.lib",
    "fast Liberty": f"{DESIGN}_fast.lib",
    "netlist": f"{DESIGN}.v",
    "SPEF": f"{DESIGN}.spef",
    "func SDC": f"{DESIGN}_func.sdc",
    "shift SDC": f"{DESIGN}_shift.sdc",
}
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
OBSTRUCTED = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
MESSAGE = re.compile(r"^\s*(\[(WARNING|ERROR)[^\]]*\]|(Warning|Error)\b[^:]*:)")
PREFIX = "check_views:"

failures = []


def say(text):
    print(f"{PREFIX} {text}")
    sys.stdout.flush()


def fail(text):
    failures.append(text)


def tcl_word(text):
    return "{" + str(text) + "}"


# tool sessions
# every step prints a marker, so that each warning and error is charged to the view that was being read
STEP_PROC = """
proc step {name body} {
    puts "@@step $name"
    flush stdout
    if {[catch {uplevel #0 $body} message]} { puts "@@error $message" }
    flush stdout
}
"""


def run_session(command, script, log):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(STEP_PROC + script)
        path = handle.name
    try:
        result = subprocess.run(command + [path], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        return None, {"session": [f"cannot start {command[0]}: {error}"]}, []
    finally:
        os.unlink(path)
    Path(log).write_text(result.stdout)
    step = "session"
    messages = {}
    output = []
    for line in result.stdout.splitlines():
        if line.startswith("@@step "):
            step = line[7:]
            messages.setdefault(step, [])
        elif line.startswith("@@error "):
            messages.setdefault(step, []).append("Error: " + line[8:])
        elif MESSAGE.match(line):
            messages.setdefault(step, []).append(line.strip())
        elif line.startswith(PREFIX):
            output.append(line[len(PREFIX):].split())
    if result.returncode != 0:
        messages.setdefault(step, []).append(f"Error: {command[0]} ended with status {result.returncode}")
    return result.returncode, messages, output


# errors fail any step, warnings only the steps that read the block's own views
def judge(messages, own, label):
    for step, lines in messages.items():
        bad = [line for line in lines if step in own or re.match(r"(\[ERROR|Error)", line)]
        for line in bad[:5]:
            fail(f"{label}, {step}: {line}")
        if len(bad) > 5:
            fail(f"{label}, {step}: {len(bad) - 5} more messages")


def kit(flow_home, config):
    names = ("TECH_LEF", "SLOW_LIB_FILES", "FAST_LIB_FILES")
    command = ["make", "--no-print-directory", "-C", flow_home, f"DESIGN_CONFIG={config}"]
    result = subprocess.run(command + [f"print-{name}" for name in names], capture_output=True, text=True,
                            env={key: value for key, value in os.environ.items()
                                 if not key.startswith("MAKE") and key != "MFLAGS"})
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            values[name] = value.split()
    missing = [name for name in names if not values.get(name)]
    if result.returncode != 0 or missing:
        return None, f"the flow gave no {', '.join(missing) or 'answer'} (status {result.returncode})"
    return values, None


# reserved tracks of the routed database
def reserved_tracks(odb, work):
    script = f"""
read_db {tcl_word(odb)}
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
puts "{PREFIX} dbu [$block getDbUnitsPerMicron]"
puts "{PREFIX} die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts "{PREFIX} core [[$block getCoreArea] xMin]"
puts "{PREFIX} m7 [$m7 getMinWidth] [$m7 getSpacing]"
set out [open {tcl_word(work / "tracks.txt")} w]
puts $out [join [[$block findTrackGrid $m7] getGridX] \n]
close $out
"""
    status, messages, output = run_session(["openroad", "-no_splash", "-no_init", "-exit"], script,
                                           work / "grid.log")
    facts = {words[0]: words[1:] for words in output}
    listing = work / "tracks.txt"
    if status != 0 or not {"dbu", "die", "core", "m7"} <= facts.keys() or not listing.is_file():
        judge(messages, set(), "routed database")
        fail(f"no M7 track grid from {odb}")
        return None
    tracks = sorted(int(value) for value in listing.read_text().split())
    return {
        "dbu": int(facts["dbu"][0]),
        "die": [int(value) for value in facts["die"]],
        "reserved": tracks[bisect.bisect_left(tracks, int(facts["core"][0]))::3],
        "total": len(tracks),
        "width": int(facts["m7"][0]),
        "spacing": int(facts["m7"][1]),
    }


# LEF and Liberty in OpenROAD
def read_library_views(views, technology_lef, work):
    lef = views / VIEWS["abstract LEF"]
    script = f"step {{technology LEF}} {{read_lef {tcl_word(technology_lef)}}}\n"
    script += f"step {{abstract LEF}} {{read_lef {tcl_word(lef)}}}\n" if lef.is_file() else ""
    script += "step corners {define_corners " + " ".join(CORNERS) + "}\n"
    for corner in CORNERS:
        path = views / VIEWS[f"{corner} Liberty"]
        if path.is_file():
            script += f"step {{{corner} Liberty}} {{read_liberty -corner {corner} {tcl_word(path)}}}\n"
    script += f"""
step contents {{
    set master [[ord::get_db] findMaster {DESIGN}]
    if {{$master ne "NULL"}} {{
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        puts "{PREFIX} macro [$master getType] [$master getWidth] [$master getHeight] $dbu"
        foreach mterm [$master getMTerms] {{
            puts "{PREFIX} pin [$mterm getName] [$mterm getSigType]"
            foreach mpin [$mterm getMPins] {{
                foreach box [$mpin getGeometry] {{
                    set layer [$box getTechLayer]
                    if {{$layer ne "NULL"}} {{
                        puts "{PREFIX} pin_box [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                    }}
                }}
            }}
        }}
        foreach box [$master getObstructions] {{
            set layer [$box getTechLayer]
            if {{$layer ne "NULL"}} {{
                puts "{PREFIX} obs [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }}
        }}
    }}
    foreach cell [get_lib_cells -quiet */{DESIGN}] {{
        set library [[$cell liberty_library] name]
        foreach pin [get_lib_pins -quiet -of_objects $cell] {{
            puts "{PREFIX} lib_pin $library [get_name $pin] [get_property $pin direction]"
        }}
    }}
}}
"""
    own = {"abstract LEF"} | {f"{corner} Liberty" for corner in CORNERS}
    _, messages, output = run_session(["openroad", "-no_splash", "-no_init", "-exit"], script, work / "library.log")
    judge(messages, own, "OpenROAD")
    return output


def lef_shapes(output, grid):
    macro = next((words for words in output if words[0] == "macro"), None)
    if macro is None:
        fail(f"no macro {DESIGN} in the abstract LEF")
        return None
    scale = grid["dbu"] / int(macro[4])

    def convert(words):
        return words[1], tuple(round(int(value) * scale) for value in words[2:6])

    return {
        "class": macro[1],
        "size": (round(int(macro[2]) * scale), round(int(macro[3]) * scale)),
        "pins": {words[1]: words[2] for words in output if words[0] == "pin"},
        "pin_boxes": [convert(words) for words in output if words[0] == "pin_box"],
        "obstructions": [convert(words) for words in output if words[0] == "obs"],
    }


def check_lef(lef, grid):
    die = grid["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    dbu = grid["dbu"]
    if lef["class"] != "BLOCK":
        fail(f"the LEF macro is of class {lef['class']}, not BLOCK")
    if lef["size"] != (width, height):
        fail(f"the LEF size {lef['size'][0] / dbu} x {lef['size'][1] / dbu} differs from the die "
             f"{width / dbu} x {height / dbu}")
    layers = {}
    for layer, _ in lef["obstructions"]:
        layers[layer] = layers.get(layer, 0) + 1
    say(f"LEF {lef['size'][0] / dbu:.3f} x {lef['size'][1] / dbu:.3f} um, {len(lef['pins'])} pins, "
        "obstructions by layer: " + ", ".join(f"{layer} {count}" for layer, count in layers.items()))
    for layer in OBSTRUCTED:
        if layer not in layers:
            fail(f"no obstruction on {layer}")

    # reserved tracks
    # a box covers a track when it overlaps the footprint of a wire on the track, and crowds it when it comes
    # within one M7 spacing of that footprint, which leaves no legal room for the chip's wire
    reserved = grid["reserved"]
    if len(reserved) < 2:
        fail(f"{len(reserved)} reserved M7 tracks in the routed database")
        return
    half_width = grid["width"] // 2
    covered, crowded = [], []
    for kind, boxes in (("obstruction", lef["obstructions"]), ("pin", lef["pin_boxes"])):
        for layer, (x1, y1, x2, y2) in boxes:
            if layer != "M7" or y2 <= die[1] or y1 >= die[3]:
                continue
            for margin, found in ((half_width, covered), (half_width + grid["spacing"], crowded)):
                low = bisect.bisect_right(reserved, x1 - margin)
                tracks = reserved[low:bisect.bisect_left(reserved, x2 + margin)]
                if tracks:
                    found.append((kind, tracks, (x1, y1, x2, y2)))
                    break
    say(f"{len(reserved)} of {grid['total']} M7 tracks reserved, the first at x = {reserved[0] / dbu:.3f} um, "
        f"pitch {(reserved[1] - reserved[0]) / dbu:.3f} um")
    say(f"M7 boxes over a reserved track: {len(covered)}, within one spacing of one: {len(crowded)}")
    for verb, found in (("cover", covered), ("crowd", crowded)):
        for kind, tracks, box in found[:5]:
            coordinates = " ".join(f"{value / dbu:.3f}" for value in box)
            say(f"  M7 {kind} ({coordinates}) {verb}s {len(tracks)} tracks from x = {tracks[0] / dbu:.3f}")
        if found:
            tracks = len({track for entry in found for track in entry[1]})
            fail(f"M7 LEF boxes that {verb} a reserved track: {len(found)}, on {tracks} tracks")


# Liberty contents
def delay_tables(path):
    tables = {}
    pin = related = kind = table = None
    text = ""
    for line in path.read_text().splitlines():
        line = line.strip()
        if table and text:
            text += line
        elif match := re.match(r'pin\("([^"]+)"\)', line):
            pin = match[1]
        elif line.startswith("timing()"):
            related = kind = None
        elif match := re.match(r'related_pin : "([^"]+)"', line):
            related = match[1]
        elif match := re.match(r"timing_type : (\w+)", line):
            kind = match[1]
        elif match := re.match(r"(cell_rise|cell_fall)\(", line):
            table = match[1]
        elif re.match(r"(rise|fall)_(transition|constraint)\(", line):
            table = None
        elif table and line.startswith("values("):
            text = line
        if table and text and text.endswith(");"):
            numbers = re.findall(r"-?[\d.]+(?:e-?\d+)?", text[len("values("):])
            tables[(pin, related, kind, table)] = [float(value) for value in numbers]
            table, text = None, ""
    return tables


def check_corners(views):
    paths = {corner: views / VIEWS[f"{corner} Liberty"] for corner in CORNERS}
    if not all(path.is_file() for path in paths.values()):
        return
    slow, fast = (delay_tables(paths[corner]) for corner in CORNERS)
    common = sorted(set(slow) & set(fast))
    if not common:
        fail("the Liberty views share no delay arc")
        return
    ratios, slower = [], []
    for key in common:
        pairs = list(zip(fast[key], slow[key]))
        ratios.extend(fast_value / slow_value for fast_value, slow_value in pairs if slow_value > 0)
        if any(fast_value >= slow_value for fast_value, slow_value in pairs):
            slower.append(key)
    say(f"Liberty: {len(common)} delay arcs in both corners, fast over slow {statistics.median(ratios):.3f} "
        f"at the median, {len(slower)} arcs not faster at fast")
    for pin, related, kind, table in slower[:5]:
        say(f"  {related + ' -> ' if related else ''}{pin} {kind} {table} is not faster at fast")
    if slower:
        fail(f"{len(slower)} delay arcs of the fast Liberty view are not faster than the slow one's")


def check_pins(lef, output, ports):
    pins = set(lef["pins"]) if lef else set()
    signals = {name for name in pins if lef["pins"][name] not in ("POWER", "GROUND")}
    supplies = pins - signals
    libraries = {}
    for words in output:
        if words[0] == "lib_pin":
            libraries.setdefault(words[1], {})[words[2]] = words[3]
    for library, directions in sorted(libraries.items()):
        names = set(directions)
        bits = {name for name in names if not any(other.startswith(name + "[") for other in names)}
        plain = sorted(name for name in supplies & bits if directions[name] == "input")
        say(f"Liberty library {library}: cell {DESIGN} with {len(bits)} pins"
            + (f", the supplies {' '.join(plain)} as plain inputs" if plain else ""))
        if lef and bits != pins:
            fail(f"Liberty library {library} and the LEF differ in {len(bits ^ pins)} pins")
        if ports and bits - supplies != ports:
            fail(f"Liberty library {library} and the netlist differ in {len((bits - supplies) ^ ports)} ports")
    expected = {f"{DESIGN}_{corner}" for corner in CORNERS}
    if set(libraries) != expected:
        fail(f"the Liberty libraries holding {DESIGN} are {', '.join(sorted(libraries)) or 'none'}, "
             f"not {', '.join(sorted(expected))}")
    if lef and ports and signals != ports:
        fail(f"the LEF and the netlist differ in {len(signals ^ ports)} ports")


# netlist, SPEF and SDC in OpenSTA
def time_views(views, libraries, corner, mode, work):
    script = "step {kit Liberty} {\n" + "".join(f"    read_liberty {tcl_word(path)}\n" for path in libraries) + "}\n"
    script += f"""
step netlist {{read_verilog {tcl_word(views / VIEWS['netlist'])}}}
step link {{link_design {DESIGN}}}
step SPEF {{read_spef {tcl_word(views / VIEWS['SPEF'])}}}
step {{{mode} SDC}} {{read_sdc {tcl_word(views / VIEWS[f'{mode} SDC'])}}}
step timing {{
    report_parasitic_annotation
    report_worst_slack -max -digits 2
    report_worst_slack -min -digits 2
    report_tns -max -digits 2
    foreach port [get_ports *] {{ puts "{PREFIX} port [get_full_name $port]" }}
}}
"""
    log = work / f"sta_{corner}_{mode}.log"
    _, messages, output = run_session(["sta", "-no_splash", "-threads", "1", "-exit"], script, log)
    text = log.read_text() if log.is_file() else ""
    figures = {}
    for name, pattern in (("setup", r"worst slack max (\S+)"), ("hold", r"worst slack min (\S+)"),
                          ("tns", r"tns max (\S+)"), ("unannotated", r"Found (\d+) unannotated drivers")):
        match = re.search(pattern, text)
        figures[name] = match[1] if match else None
    ports = {words[1] for words in output if words[0] == "port"} or None
    return messages, figures, ports


def read_gds(views, lef, grid, work):
    script = work / "gds.py"
    script.write_text(
        "import pya\n"
        "layout = pya.Layout()\n"
        "layout.read(gds)\n"
        "for cell in layout.top_cells():\n"
        "    box = cell.bbox()\n"
        f"    print('{PREFIX}', 'gds', cell.name, round(box.width() * layout.dbu * 1000), "
        "round(box.height() * layout.dbu * 1000))\n")
    path = views / VIEWS["GDS"]
    try:
        result = subprocess.run(["klayout", "-b", "-r", str(script), "-rd", f"gds={path}"],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        fail(f"cannot start klayout: {error}")
        return
    (work / "gds.log").write_text(result.stdout)
    tops = [line.split()[2:] for line in result.stdout.splitlines() if line.startswith(f"{PREFIX} gds ")]
    if result.returncode != 0 or not tops:
        fail(f"KLayout could not read {path.name} (status {result.returncode})")
        return
    say("GDS top cells: " + ", ".join(f"{name} {int(width) / 1000:.3f} x {int(height) / 1000:.3f} um"
                                      for name, width, height in tops))
    if [top[0] for top in tops] != [DESIGN]:
        fail(f"the GDS has the top cells {', '.join(top[0] for top in tops)}, not {DESIGN} alone")
    elif lef and grid:
        size = tuple(round(int(value) * grid["dbu"] / 1000) for value in tops[0][1:])
        if size != lef["size"]:
            fail("the GDS top cell's extent differs from the LEF size")


def main():
    parser = argparse.ArgumentParser(prog="check_views.py", description="hand-off views read back by a chip's tools")
    parser.add_argument("views", type=Path)
    parser.add_argument("--odb", type=Path, help="routed database whose M7 track grid defines the reserved tracks")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--config", type=Path, default=ROOT / "flow" / "config.mk")
    parser.add_argument("--threads", type=int, default=2, help="tool sessions run at once")
    parser.add_argument("--work", type=Path, help="folder for the session logs")
    args = parser.parse_args()
    views = args.views.resolve()
    odb = (args.odb or views.parent / "6_final.odb").resolve()
    work = (args.work or views.parent / "check_views").resolve()
    work.mkdir(parents=True, exist_ok=True)
    say(f"views {views}")

    present = {}
    for label, name in VIEWS.items():
        path = views / name
        present[label] = path.is_file() and path.stat().st_size > 0
        if not present[label]:
            fail(f"missing {label} view {name}")
    kit_files, problem = kit(args.flow_home, args.config)
    if problem:
        fail(problem)
    grid = reserved_tracks(odb, work) if odb.is_file() else None
    if not odb.is_file():
        fail(f"no routed database {odb} for the M7 track grid")

    library = read_library_views(views, kit_files["TECH_LEF"][0], work) if kit_files else []
    lef = lef_shapes(library, grid) if grid and present["abstract LEF"] else None
    if lef:
        check_lef(lef, grid)
    check_corners(views)
    if present["GDS"]:
        read_gds(views, lef, grid, work)

    timing = [(corner, mode) for corner in CORNERS for mode in MODES
              if kit_files and all(present[label] for label in ("netlist", "SPEF", f"{mode} SDC"))]
    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        sessions = {key: pool.submit(time_views, views, kit_files[f"{key[0].upper()}_LIB_FILES"], *key, work)
                    for key in timing}
        results = {key: future.result() for key, future in sessions.items()}

    ports = None
    for (corner, mode), (messages, figures, session_ports) in results.items():
        judge(messages, {"netlist", "link", "SPEF", f"{mode} SDC"}, f"OpenSTA at {corner} in {mode}")
        say(f"OpenSTA {corner} {mode}: worst setup slack {figures['setup']} ps, "
            f"worst hold slack {figures['hold']} ps, setup TNS {figures['tns']} ps, "
            f"{figures['unannotated']} drivers without parasitics")
        for name in ("setup", "hold"):
            value = figures[name]
            if value is None or value in ("INF", "-INF", "inf", "-inf"):
                fail(f"no {name} slack at {corner} in {mode}")
        ports = ports or session_ports
    for corner, mode in sorted(set((corner, mode) for corner in CORNERS for mode in MODES) - set(results)):
        fail(f"not timed at {corner} in {mode}")
    if library:
        check_pins(lef, library, ports)

    for failure in failures:
        say(f"fail {failure}")
    if not failures:
        say("pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
