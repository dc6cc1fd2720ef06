#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import glob
import os
import re
import sys

ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MYR90", "FE": "MXR90"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
# repair may take the clock inverter CKINVDC as a data repeater, also on a scan path
REPEATER = r"(BUF|INV|HB|CKINVDC)"

# compact arrangement
COMPACT_PITCH = 8.64
# every signal pin of the SRAM views is on the west edge of the macro
PINS_FACE = {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}
# a macro whose halo ends within this of the core edge (um) closes that stretch of the edge to pins
PIN_REACH = 0.5
# arrangements of the release's four masters, each with rules of its own
RELEASE_ARRANGEMENTS = ("macros.tcl", "macros_compact.tcl")
MEMORY_KEYS = ("MEMORY_MASTERS", "MEMORY_COUNTS", "MEMORY_DESIGN", "MEMORY_MODELS", "MEMORY_MACRO_SCRIPT", "MEMORY_SETTINGS")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_memory_set(path):
    """The NAME := value lines of a memory-set file, with the MASTER=COUNT words of MEMORY_COUNTS as counts."""
    memories = {}
    for line in open(path):
        if re.match(r"\s*(#|$)", line):
            continue
        match = re.match(r"([A-Z_]+)\s*:=\s*(.*?)\s*$", line)
        if not match:
            sys.exit(f"check_floorplan: unread line in {path}: {line.strip()}")
        memories[match.group(1)] = match.group(2)
    missing = [name for name in MEMORY_KEYS if name not in memories]
    if missing:
        sys.exit(f"check_floorplan: {path} gives no {', '.join(missing)}")
    counts = {}
    for word in memories["MEMORY_COUNTS"].split():
        match = re.fullmatch(r"(\w+)=([1-9]\d*)", word)
        if not match:
            sys.exit(f"check_floorplan: {path}: count '{word}' is not MASTER=COUNT")
        counts[match.group(1)] = int(match.group(2))
    masters = memories["MEMORY_MASTERS"].split()
    if not masters or sorted(counts) != sorted(masters):
        sys.exit(f"check_floorplan: {path} counts {', '.join(counts)} where the masters are {', '.join(masters)}")
    memories["counts"] = counts
    return memories


def read_pin_order(path):
    sides = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        for word in words[2:]:
            match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", word)
            if match:
                base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
                step = -1 if first > last else 1
                for bit in range(first, last + step, step):
                    sides[f"{base}[{bit}]"] = words[0]
            else:
                sides[word] = words[0]
    return sides


def read_lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["CLASS"]:
                sizes.setdefault("class:" + name, " ".join(words[1:]).rstrip(" ;"))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": {}}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x), int(y), int(count_x) * int(step_x), site))

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
        design["components"][unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": ORIENT.get(place.group(4), place.group(4)) if place else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }
    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        design["pins"].setdefault(unescape(name), []).append({
            "net": unescape(net),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
        })
    for entry in section("NETS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        rest = rest.split("+")[0]
        design["nets"][unescape(name)] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)]
    for entry in section("SPECIALNETS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if match:
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", match.group(2)))
            design["special_layers"].setdefault(match.group(1), set()).update(layers)
    return design


class Report:
    def __init__(self):
        self.failures = []
        self.passes = []

    def check(self, ok, what):
        (self.passes if ok else self.failures).append(what)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--outline")
    parser.add_argument("--memories", required=True, help="memory-set file: masters, counts and settings overlay")
    parser.add_argument("--global-placement", action="store_true",
                        help="the DEF is a global placement, whose cells are not yet legal: only fixed cells are held out of the keep-outs")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    outline = read_settings(args.outline) if args.outline else {}
    settings.update(outline)
    memories = read_memory_set(args.memories)
    if memories["MEMORY_SETTINGS"]:
        settings.update(read_settings(memories["MEMORY_SETTINGS"]))
    pin_sides = read_pin_order(args.pins)
    sizes = read_lef_sizes(args.lef_dir)
    design = read_def(args.def_file)
    unit = design["units"]
    report = Report()

    # core and outline
    rows = design["rows"]
    report.check(bool(rows), "the layout has placement rows")
    if not rows:
        return finish(report)
    row_height = sizes.get("asap7sc7p5t", (0.054, 0.27))[1] * unit
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + row_height)
    core_width = (core[2] - core[0]) / unit
    core_height = (core[3] - core[1]) / unit
    ratio = core_width / core_height
    aspect = float(settings["aspect_ratio"])
    report.check(abs(ratio - aspect) <= 0.02 * aspect, f"core outline {core_width:.2f} x {core_height:.2f} um, ratio {ratio:.3f} against {aspect}")
    if args.outline:
        row_count = len({r[1] for r in rows})
        planned = outline.get("outline_rows", "none")
        report.check(str(row_count) == planned and round((core[3] - core[1]) / row_height) == row_count,
                     f"core rows {row_count} against the outline's {planned}")

    # utilization: cells, taps and macros over the core
    area = 0.0
    missing = set()
    for name, component in design["components"].items():
        if component["master"] not in sizes:
            missing.add(component["master"])
            continue
        if sizes.get("class:" + component["master"], "").startswith("CORE SPACER"):
            continue
        width, height = sizes[component["master"]]
        area += width * height
    report.check(not missing, f"every master has a LEF size ({', '.join(sorted(missing)) or 'none missing'})")
    utilization = 100 * area / (core_width * core_height)
    if args.outline and "utilization" not in outline:
        report.check(False, f"utilization {utilization:.1f}%, but the outline plans none")
    else:
        target = 100 * float(settings["utilization"])
        report.check(abs(utilization - target) <= 4.0, f"utilization {utilization:.1f}% against {target:.0f}% (4 points allowed for repair buffers)")

    # macros: as many of each master as the memory set gives
    macros = {name: c for name, c in design["components"].items() if sizes.get("class:" + c["master"], "").startswith("BLOCK")}
    planned = memories["counts"]
    counted = {}
    for component in macros.values():
        counted[component["master"]] = counted.get(component["master"], 0) + 1
    wrong = [f"{master} {counted.get(master, 0)} of {planned.get(master, 0)}" for master in sorted(set(counted) | set(planned))
             if counted.get(master, 0) != planned.get(master, 0)]
    report.check(not wrong, f"{len(macros)} macros, {sum(planned.values())} expected{': ' + ', '.join(wrong) if wrong else ''}")

    def box(component):
        width, height = sizes[component["master"]]
        if component["orient"] in ("R90", "R270", "MYR90", "MXR90"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width * unit, component["y"] + height * unit)

    # macros: columns and orientations of the floorplan plan
    arrangement = settings.get("macro_script", "macros.tcl")
    compact = arrangement == "macros_compact.tcl"
    boxes = {}
    if arrangement in RELEASE_ARRANGEMENTS:
        boxes = check_release_macros(report, macros, box, core, settings, sizes, args.settings, arrangement, unit,
                                     row_height)
    elif arrangement == "macros_banked.tcl" and arrangement == memories["MEMORY_MACRO_SCRIPT"]:
        boxes = check_any_macros(report, macros, box, core, settings, sizes, unit)
        if boxes:
            check_banked_macros(report, macros, boxes, core, settings, unit, row_height)
    else:
        report.check(False, f"no floorplan rules for the macro script {arrangement}")

    if boxes:
        # keep-outs: a halo on each macro, and no cell inside one
        halo = round(float(settings["macro_halo"]) * unit)
        for name in sorted(macros):
            component = macros[name]
            report.check(component["halo"] is not None and min(component["halo"]) >= halo,
                         f"{name} has a halo of at least {settings['macro_halo']} um")
        keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
        intruders = []
        if args.global_placement:
            print("note: global placement: placed cells may still stand in a keep-out, so fixed cells alone are held out of them")
        for name, component in design["components"].items():
            if name in macros or component["x"] is None or component["master"] not in sizes:
                continue
            if args.global_placement and component["status"] not in ("FIXED", "FIRM", "COVER"):
                continue
            width, height = sizes[component["master"]]
            x0, y0 = component["x"], component["y"]
            x1, y1 = x0 + width * unit, y0 + height * unit
            for k in keepouts:
                if x0 < k[2] and x1 > k[0] and y0 < k[3] and y1 > k[1]:
                    intruders.append(name)
                    break
        report.check(not intruders, f"no cell inside a macro keep-out ({len(intruders)} found{': ' + ', '.join(intruders[:5]) if intruders else ''})")

    # pins: every port on the edge of the pin-order file, on a signal layer
    die = design["die"]
    placed_sides = {}
    for name, shapes in design["pins"].items():
        shape = shapes[0]
        if shape["use"] in ("POWER", "GROUND"):
            continue
        distances = {"west": shape["x"] - die[0], "east": die[2] - shape["x"], "south": shape["y"] - die[1], "north": die[3] - shape["y"]}
        placed_sides[name] = min(distances, key=distances.get)
        report.check(shape["layer"] in SIGNAL_LAYERS, f"port {name} on {shape['layer']}, a signal layer")
    wrong = [f"{name} on {placed_sides.get(name)} (file: {side})" for name, side in pin_sides.items() if placed_sides.get(name) != side]
    report.check(not wrong, f"ports on the edges of the pin-order file ({len(wrong)} wrong{': ' + '; '.join(wrong[:5]) if wrong else ''})")
    unlisted = sorted(set(placed_sides) - set(pin_sides))
    report.check(not unlisted, f"every port is in the pin-order file ({', '.join(unlisted[:5]) or 'all listed'})")
    if compact:
        check_pins_clear(design, placed_sides, boxes, core, settings, unit, report)

    # layers: signals M1 to M7, M8 and M9 carry the supply
    low, high = settings["signal_layers"].split("-")
    report.check(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, f"signal routing layers {settings['signal_layers']} within M1 to M7")
    low, high = settings["clock_layers"].split("-")
    report.check(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, f"clock routing layers {settings['clock_layers']} within M1 to M7")
    for net in ("VDD", "VSS"):
        layers = design["special_layers"].get(net, set())
        report.check(set(SUPPLY_LAYERS) <= layers, f"{net} has straps on M8 and M9 ({', '.join(sorted(layers)) or 'no wires'})")
        supply_pins = [shape for shapes in design["pins"].values() for shape in shapes if shape["net"] == net]
        report.check(bool(supply_pins) and all(shape["layer"] == "M9" for shape in supply_pins), f"{net} block pins on M9 ({len(supply_pins)} found)")

    check_chains(design, report)
    return finish(report)


def check_release_macros(report, macros, box, core, settings, sizes, settings_path, arrangement, unit, row_height):
    """The release's arrangements of its 13 macros, found by name; the boxes of all, or none if one is missing."""
    def find(master, pattern):
        found = {}
        for name, component in macros.items():
            match = re.search(pattern, name)
            if component["master"] == master and match:
                found[match.group(1)] = dict(component, name=name)
        return found

    compact = arrangement == "macros_compact.tcl"
    p0 = find("fakeram7_64x28", r"p0_table\D*(\d+)")
    p1 = find("fakeram7_256x32", r"p1_table\D*(\d+)")
    p23 = find("fakeram_256x128", r"(p[23])_table")
    bitmaps = find("fakeram_256x64", r"bitmap_([ab])")
    report.check(sorted(p0) == [str(k) for k in range(6)] and sorted(p1) == ["0", "1", "2"]
                 and sorted(p23) == ["p2", "p3"] and sorted(bitmaps) == ["a", "b"],
                 "macros found by name: p0_table[0..5], p1_table[0..2], p2_table, p3_table, bitmap_a, bitmap_b")
    if not (len(p0) == 6 and len(p1) == 3 and len(p23) == 2 and len(bitmaps) == 2):
        return {}

    expect = {**{p0[k]["name"]: "MY" for k in p0}, p1["2"]["name"]: "MY", p1["0"]["name"]: "R0", p1["1"]["name"]: "R0",
              p23["p2"]["name"]: "MY", p23["p3"]["name"]: "R0", bitmaps["a"]["name"]: "MY", bitmaps["b"]["name"]: "R0"}
    if compact:
        script = os.path.join(os.path.dirname(settings_path), arrangement)
        placed = read_macro_orients(script, {"p0": p0, "p1": p1, "p23": p23, "bitmaps": bitmaps})
        expect = {name: placed.get(name, "none") for name in expect}
    for name, orient in sorted(expect.items()):
        report.check(macros[name]["orient"] == orient, f"{name} orientation {macros[name]['orient']}, plan {orient} (pins toward the logic that drives them)")
        report.check(macros[name]["status"] in ("FIXED", "FIRM", "COVER"), f"{name} is fixed ({macros[name]['status']})")
    boxes = {name: box(macros[name]) for name in macros}
    for name, (x0, y0, x1, y1) in sorted(boxes.items()):
        report.check(x0 >= core[0] and y0 >= core[1] and x1 <= core[2] and y1 <= core[3], f"{name} lies inside the core")
    if compact:
        site_width = sizes.get("asap7sc7p5t", (0.054, 0.27))[0] * unit
        check_compact_columns(report, boxes, macros, p0, p1, p23, bitmaps, core, settings, unit, site_width)
        return boxes

    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            overlap = boxes[a][0] < boxes[b][2] and boxes[a][2] > boxes[b][0] and boxes[a][1] < boxes[b][3] and boxes[a][3] > boxes[b][1]
            if overlap:
                report.check(False, f"{a} overlaps {b}")

    west = [boxes[p0[k]["name"]] for k in sorted(p0)] + [boxes[p1["2"]["name"]]]
    report.check(all(b[0] == core[0] for b in west), "west column: phase-0 tables and phase-1 table 2 flush with the west core edge")
    tops = [boxes[p0[str(k)]["name"]][1] for k in range(6)]
    report.check(tops == sorted(tops, reverse=True) and boxes[p0["0"]["name"]][3] >= core[3] - row_height,
                 "west column: phase-0 tables 0 to 5 stacked from the north edge")
    report.check(boxes[p1["2"]["name"]][1] == core[1], "west column: phase-1 table 2 on the south edge")
    p1_column = [boxes[p1["0"]["name"]], boxes[p1["1"]["name"]]]
    report.check(p1_column[0][0] == p1_column[1][0] and p1_column[0][1] > p1_column[1][3],
                 "phase-1 column: table 0 stacked above table 1")
    west_edge = max(b[2] for b in west)
    report.check(p1_column[0][0] > west_edge, "phase-1 column east of the west channel")
    bitmap_a, bitmap_b = boxes[bitmaps["a"]["name"]], boxes[bitmaps["b"]["name"]]
    p2, p3 = boxes[p23["p2"]["name"]], boxes[p23["p3"]["name"]]
    report.check(bitmap_a[1] == core[1] and bitmap_b[1] == core[1], "bitmap macros on the south edge")
    report.check(p1_column[0][2] < bitmap_a[0] < bitmap_a[2] < bitmap_b[0] < bitmap_b[2] < p2[0],
                 "middle: bitmap_a west of bitmap_b, between the phase-1 column and phase 2")
    report.check(p2[2] < p3[0] and p3[2] < core[2], "east columns: phase 2 west of phase 3, with a strip east of phase 3")
    return boxes


def check_any_macros(report, macros, box, core, settings, sizes, unit):
    """Rules that every arrangement keeps: each macro fixed, inside the core, on the macro grid and apart from the others."""
    unplaced = sorted(name for name, component in macros.items() if component["x"] is None)
    report.check(not unplaced, f"every macro is placed ({', '.join(unplaced[:5]) or 'all'})")
    if unplaced:
        return {}
    for name in sorted(macros):
        report.check(macros[name]["status"] in ("FIXED", "FIRM", "COVER"), f"{name} is fixed ({macros[name]['status']})")
    boxes = {name: box(macros[name]) for name in macros}
    for name, (x0, y0, x1, y1) in sorted(boxes.items()):
        report.check(x0 >= core[0] and y0 >= core[1] and x1 <= core[2] and y1 <= core[3], f"{name} lies inside the core")

    step = round(float(settings["macro_step"]) * unit)
    site_width = round(sizes.get("asap7sc7p5t", (0.054, 0.27))[0] * unit)
    off_grid = [name for name, b in sorted(boxes.items()) if (b[1] - core[1]) % step or (b[0] - core[0]) % site_width]
    report.check(not off_grid, f"macros on the {settings['macro_step']} um grid in y and on the site grid in x from the core origin "
                               f"({', '.join(off_grid[:5]) or 'all'})")

    names = sorted(boxes)
    overlaps = [f"{a} overlaps {b}" for i, a in enumerate(names) for b in names[i + 1:]
                if boxes[a][0] < boxes[b][2] and boxes[a][2] > boxes[b][0] and boxes[a][1] < boxes[b][3] and boxes[a][3] > boxes[b][1]]
    report.check(not overlaps, f"no macro overlaps another ({'; '.join(overlaps[:4]) or 'none'})")
    return boxes


# the banks of each table from the south end of its column, and the side that its pins face
BANK_COLUMNS = {
    "bitmap_a": (["bitmap_a.u_bank_d0", "bitmap_a.u_bank_d1"], "MY"),
    "bitmap_b": (["bitmap_b.u_bank_d0", "bitmap_b.u_bank_d1"], "R0"),
    "p2_table": (["p2_table.u_bank_d0_low", "p2_table.u_bank_d1_low", "p2_table.u_bank_d0_high",
                  "p2_table.u_bank_d1_high"], "MY"),
    "p3_table": (["p3_table.u_bank_d0_low", "p3_table.u_bank_d1_low", "p3_table.u_bank_d0_high",
                  "p3_table.u_bank_d1_high"], "R0"),
}


def check_banked_macros(report, macros, boxes, core, settings, unit, row_height):
    """The banked arrangement: the release's phase-0 and phase-1 columns, and each table's banks in one column
    with their pins toward the logic that drives their address."""
    def find(pattern):
        return {match.group(1): name for name in macros for match in [re.search(pattern, name)] if match}

    p0 = find(r"^p0_table\D*(\d+)\D")
    p1 = find(r"^p1_table\D*(\d+)\D")
    missing = [bank for banks, _ in BANK_COLUMNS.values() for bank in banks if bank not in macros]
    report.check(sorted(p0) == [str(k) for k in range(6)] and sorted(p1) == ["0", "1", "2"] and not missing,
                 f"macros found by name: p0_table[0..5], p1_table[0..2] and the twelve banks ({', '.join(missing) or 'all'})")
    if missing or len(p0) != 6 or len(p1) != 3:
        return

    # phase-0 and phase-1 columns as released
    expect = {**{p0[k]: "MY" for k in p0}, p1["2"]: "MY", p1["0"]: "R0", p1["1"]: "R0"}
    for name, orient in sorted(expect.items()):
        report.check(macros[name]["orient"] == orient, f"{name} orientation {macros[name]['orient']}, plan {orient} (pins toward the logic that drives them)")
    west = [boxes[p0[k]] for k in sorted(p0)] + [boxes[p1["2"]]]
    report.check(all(b[0] == core[0] for b in west), "west column: phase-0 tables and phase-1 table 2 flush with the west core edge")
    tops = [boxes[p0[str(k)]][1] for k in range(6)]
    report.check(tops == sorted(tops, reverse=True) and boxes[p0["0"]][3] >= core[3] - row_height,
                 "west column: phase-0 tables 0 to 5 stacked from the north edge")
    report.check(boxes[p1["2"]][1] == core[1], "west column: phase-1 table 2 on the south edge")
    p1_column = [boxes[p1["0"]], boxes[p1["1"]]]
    report.check(p1_column[0][0] == p1_column[1][0] and p1_column[0][1] > p1_column[1][3],
                 "phase-1 column: table 0 stacked above table 1")
    report.check(p1_column[0][0] > max(b[2] for b in west), "phase-1 column east of the west channel")

    # each table's banks: one column, one orientation, in order from the south, one pitch apart
    step = float(settings["macro_step"])
    gap = float(settings.get("bank_gap", 0))
    columns = {}
    for table, (banks, orient) in BANK_COLUMNS.items():
        column = [boxes[bank] for bank in banks]
        height = (column[0][3] - column[0][1]) / unit
        pitch = round(-(-round((height + gap) / step, 6) // 1) * step * unit)
        wrong = [bank for bank in banks if macros[bank]["orient"] != orient]
        side = "east" if orient == "MY" else "west"
        report.check(not wrong, f"{table} banks all {orient}, pins {side} toward the logic that drives their address ({', '.join(wrong) or 'all'})")
        report.check(all(b[0] == column[0][0] for b in column), f"{table} banks in one column")
        report.check(all(column[k + 1][1] - column[k][1] == pitch for k in range(len(column) - 1)),
                     f"{table} banks stacked from the south in depth order, {pitch / unit:.2f} um apart")
        columns[table] = (column[0][0], column[0][1], column[-1][2], column[-1][3])

    bitmap_a, bitmap_b, p2, p3 = (columns[name] for name in ("bitmap_a", "bitmap_b", "p2_table", "p3_table"))
    report.check(bitmap_a[1] == core[1] and bitmap_b[1] == core[1], "bitmap columns on the south edge")
    report.check(p1_column[0][2] < bitmap_a[0] < bitmap_a[2] < bitmap_b[0] < bitmap_b[2] < p2[0],
                 "middle: bitmap_a west of bitmap_b, between the phase-1 column and phase 2")
    bitmap_gap = round(float(settings["bitmap_gap"]) * unit)
    report.check(abs((bitmap_b[0] - bitmap_a[2]) - bitmap_gap) <= unit * 0.06,
                 f"bitmap columns face each other across {settings['bitmap_gap']} um ({(bitmap_b[0] - bitmap_a[2]) / unit:.2f} um)")
    channel = round(float(settings["p2_p3_channel"]) * unit)
    report.check(p2[2] < p3[0] and abs((p3[0] - p2[2]) - channel) <= unit * 0.06 and p2[1] == p3[1] and p2[3] == p3[3],
                 f"phase-2 and phase-3 columns face each other across {settings['p2_p3_channel']} um ({(p3[0] - p2[2]) / unit:.2f} um)")
    strip = round(float(settings["east_strip"]) * unit)
    report.check(abs((core[2] - p3[2]) - strip) <= unit * 0.06,
                 f"east strip of {settings['east_strip']} um east of phase 3 ({(core[2] - p3[2]) / unit:.2f} um)")


def read_macro_orients(path, groups):
    """Orientation of each macro as the macro script's macro_place lines set it."""
    orients = {}
    for line in open(path):
        match = re.match(r"\s*macro_place \[dict get \$(\w+) (\$?\w+)\] .* (R0|R90|R180|R270|MX|MY|MXR90|MYR90)\s*$", line)
        if match and match.group(1) in groups:
            group, key, orient = match.groups()
            for index, component in groups[group].items():
                if key.startswith("$") or key == index:
                    orients[component["name"]] = orient
    return orients


def check_compact_columns(report, boxes, macros, p0, p1, p23, bitmaps, core, settings, unit, site_width):
    step = round(float(settings["macro_step"]) * unit)
    off_grid = [name for name, b in sorted(boxes.items()) if (b[1] - core[1]) % step]
    report.check(not off_grid, f"macros on the {settings['macro_step']} um grid in y from the core origin ({', '.join(off_grid) or 'all'})")

    # macro boxes against each other's halos
    clashes = []
    for a in sorted(boxes):
        for b in sorted(boxes):
            left, bottom, right, top = macros[b]["halo"] or (0, 0, 0, 0)
            keepout = (boxes[b][0] - left, boxes[b][1] - bottom, boxes[b][2] + right, boxes[b][3] + top)
            if a != b and boxes[a][0] < keepout[2] and boxes[a][2] > keepout[0] and boxes[a][1] < keepout[3] and boxes[a][3] > keepout[1]:
                clashes.append(f"{a} in the halo of {b}")
    report.check(not clashes, f"no macro overlaps another or its halo ({len(clashes)} found{': ' + '; '.join(clashes[:4]) if clashes else ''})")

    # side by side with no channel between them, two macros stand back to back: pins facing away and halos meeting,
    # to within a site because the macro widths are not whole sites
    halo = round(float(settings["macro_halo"]) * unit)
    pairs, wrong = 0, []
    for a in sorted(boxes):
        for b in sorted(boxes):
            gap = boxes[b][0] - boxes[a][2]
            if 0 <= gap < 2 * halo + site_width and boxes[a][1] < boxes[b][3] and boxes[a][3] > boxes[b][1]:
                pairs += 1
                if gap < 2 * halo or PINS_FACE.get(macros[a]["orient"]) != "west" or PINS_FACE.get(macros[b]["orient"]) != "east":
                    wrong.append(f"{a} {macros[a]['orient']} and {b} {macros[b]['orient']} {gap / unit:.2f} um apart")
    report.check(not wrong, f"macros side by side without a channel stand back to back "
                            f"({pairs} pairs{': ' + '; '.join(wrong) if wrong else ''})")

    stack = [boxes[p0[str(k)]["name"]] for k in range(6)]
    column = max(b[2] for b in stack)
    report.check(all(b[0] == core[0] for b in stack) and all(p0[k]["orient"] == "MY" for k in p0),
                 "west column: phase-0 tables on the west core edge, pins east")
    others = sorted(name for name, b in boxes.items() if b[0] < column and name not in {p0[k]["name"] for k in p0})
    report.check(not others, f"west column: phase-0 tables alone ({', '.join(others) or 'no other macro'})")
    pitches = [(stack[k][1] - stack[k + 1][1]) / unit for k in range(5)]
    report.check(all(round(p * unit) == round(COMPACT_PITCH * unit) for p in pitches),
                 f"west column: phase-0 tables 0 to 5 north to south at {COMPACT_PITCH} um ({', '.join(f'{p:.2f}' for p in pitches)})")
    report.check(0 <= core[3] - stack[0][3] < step,
                 f"west column: phase-0 table 0 within a grid step of the north edge ({(core[3] - stack[0][3]) / unit:.2f} um)")
    table0, table1, table2 = (boxes[p1[k]["name"]] for k in ("0", "1", "2"))
    report.check(table2[0] >= column, "west column: phase-1 table 2 outside it")

    report.check(table1[1] == core[1] and table0[0] == table1[0] and table0[1] > table1[3],
                 "phase-1 column: table 1 on the south edge, table 0 above it")
    report.check(table1[0] > column, "phase-1 column east of the west channel")
    bitmap_a, bitmap_b = boxes[bitmaps["a"]["name"]], boxes[bitmaps["b"]["name"]]
    report.check(bitmap_b[1] == core[1] and bitmap_a[0] == bitmap_b[0] and bitmap_a[1] > bitmap_b[3],
                 "bitmap column: bitmap_b on the south edge, bitmap_a above it")
    p2, p3 = boxes[p23["p2"]["name"]], boxes[p23["p3"]["name"]]
    report.check(p2[2] < p3[0] and p3[2] < core[2], "east columns: phase 2 west of phase 3, with a strip east of phase 3")


def check_pins_clear(design, placed_sides, boxes, core, settings, unit, report):
    halo = round(float(settings["macro_halo"]) * unit)
    reach = halo + round(PIN_REACH * unit)
    blocked = []
    for name, side in sorted(placed_sides.items()):
        shape = design["pins"][name][0]
        along = shape["y"] if side in ("west", "east") else shape["x"]
        for macro, b in sorted(boxes.items()):
            gap = {"west": b[0] - core[0], "east": core[2] - b[2], "south": b[1] - core[1], "north": core[3] - b[3]}[side]
            low, high = (b[1], b[3]) if side in ("west", "east") else (b[0], b[2])
            if gap < reach and low - halo < along < high + halo:
                blocked.append(f"{name} beside {macro}")
    report.check(boxes and not blocked, f"ports clear of the halos of the macros at their edges "
                                        f"({len(blocked)} in a halo's stretch{': ' + '; '.join(blocked[:5]) if blocked else ''})")


def check_chains(design, report):
    """Eight chains from scan_in[i] to scan_out[i]: 0 to 6 on clk, 7 on hclk, none mixing clocks or ending on a synchronizer's first stage."""
    terms = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            terms[(inst, pin)] = net
    pin_net = {}
    for name, shapes in design["pins"].items():
        pin_net[name] = shapes[0]["net"]
    masters = {name: c["master"] for name, c in design["components"].items()}

    def driver(net):
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                if design["pins"].get(pin, [{}])[0].get("direction") == "INPUT":
                    return ("PIN", pin)
            elif pin in ("Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L"):
                return (inst, pin)
        return None

    def root_clock(inst):
        net = terms.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            cell = masters.get(source[0], "")
            if cell.startswith("ICG"):
                net = terms.get((source[0], "CLK"))
            elif re.match(REPEATER, cell):
                net = terms.get((source[0], "A"))
            else:
                return None
        return None

    flops = [name for name, master in masters.items() if master.startswith("SDF")]
    plain = [name for name, master in masters.items() if re.match(r"DFF|DHL|DLL", master)]
    report.check(not plain, f"every flop is a scan flop ({len(plain)} plain{': ' + ', '.join(plain[:3]) if plain else ''})")
    domain = {name: root_clock(name) for name in flops}
    seen = set()
    def reach(net):
        """SI pins and ports that a net reaches through buffers and inverters."""
        found, ports, todo, done = [], [], [net], set()
        while todo:
            current = todo.pop()
            if current in done or current is None:
                continue
            done.add(current)
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN":
                    ports.append(pin)
                elif pin == "SI":
                    found.append(inst)
                elif pin == "A" and re.match(REPEATER, masters.get(inst, "")):
                    todo.append(terms.get((inst, "Y")))
        return found, ports

    for index in range(8):
        want = "clk" if index < 7 else "hclk"
        net = pin_net.get(f"scan_in[{index}]")
        chain = []
        ports = []
        while net is not None:
            loads, ports = reach(net)
            if len(loads) != 1:
                break
            chain.append(loads[0])
            if loads[0] in seen or len(chain) > len(flops):
                break
            seen.add(loads[0])
            net = terms.get((loads[0], "QN")) or terms.get((loads[0], "Q"))
        ends = f"scan_out[{index}]" in ports
        report.check(bool(chain) and ends, f"chain {index}: scan_in[{index}] through {len(chain)} flops to scan_out[{index}]")
        clocks = sorted({str(domain.get(inst)) for inst in chain})
        report.check(clocks == [want], f"chain {index}: clocked by {', '.join(clocks) or 'nothing'}, {want} expected")
        if chain:
            last = chain[-1]
            first_stage = re.search(r"\.stage1(\[|$|\$)", last) is not None
            d_net = terms.get((last, "D"))
            source = driver(d_net) if d_net else None
            if source and source[0] in domain and domain[source[0]] != domain.get(last):
                first_stage = True
            report.check(not first_stage, f"chain {index}: ends on {last}, no synchronizer's first stage")
    report.check(len(seen) == len(flops), f"every scan flop is on a chain ({len(seen)} of {len(flops)})")


def finish(report):
    for line in report.failures:
        print(f"FAIL {line}")
    print(f"check_floorplan: {len(report.passes)} passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
