#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import def_reader

ROWS = 64
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
ROW_GATE = re.compile(r"^u_class_match\.g_row\[(\d+)\]\.u_gate\.")
# the tables whose macros bound the count, by instance name; the macros are those of the memory set's masters
PHASE1_TABLES = re.compile(r"^p1_table\[[01]\]\.")
BITMAP_TABLES = re.compile(r"^bitmap_[ab]\.")


def read_memory_set(path):
    """masters and counts of a memory-set file (NAME := value lines)"""
    memories = {}
    for line in open(path):
        if re.match(r"\s*(#|$)", line):
            continue
        match = re.match(r"([A-Z_]+)\s*:=\s*(.*?)\s*$", line)
        if not match:
            sys.exit(f"count_row_gates: unread line in {path}: {line.strip()}")
        memories[match.group(1)] = match.group(2)
    if "MEMORY_MASTERS" not in memories or "MEMORY_COUNTS" not in memories:
        sys.exit(f"count_row_gates: {path} gives no MEMORY_MASTERS or MEMORY_COUNTS")
    counts = {}
    for word in memories["MEMORY_COUNTS"].split():
        master, _, count = word.partition("=")
        counts[master] = int(count)
    return memories["MEMORY_MASTERS"].split(), counts


def memory_macros(design, masters, counts):
    """the DEF's macros of the memory set, checked against its counts"""
    found = collections.defaultdict(list)
    for name, component in design["components"].items():
        if component["master"] in masters:
            found[component["master"]].append(def_reader.unescape(name))
    others = sorted({component["master"] for component in design["components"].values()
                     if component["master"].startswith("fakeram") and component["master"] not in masters})
    if others:
        sys.exit(f"count_row_gates: the DEF holds macros of {', '.join(others)}, outside the memory set")
    for master in masters:
        if len(found[master]) != counts.get(master):
            sys.exit(f"count_row_gates: {len(found[master])} macros of {master} in the DEF, the memory set counts "
                     f"{counts.get(master)}")
    return [name for names in found.values() for name in names]


def read_halos(path, names):
    halos = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                break
        for tokens in def_reader.statements(lines):
            name = def_reader.unescape(tokens[1])
            if name not in names or "HALO" not in tokens:
                continue
            values = tokens[tokens.index("HALO") + 1:]
            if values[0] == "SOFT":
                values = values[1:]
            halos[name] = tuple(int(value) for value in values[:4])
    return halos


def column(design, cells, halos, names):
    boxes = []
    for name in names:
        escaped = next((key for key in design["components"] if def_reader.unescape(key) == name), None)
        if escaped is None:
            sys.exit(f"no macro {name} in the DEF")
        if name not in halos:
            sys.exit(f"macro {name} has no halo")
        x0, y0, x1, y1 = def_reader.outline(design, cells, escaped)
        left, bottom, right, top = (value / design["units"] for value in halos[name])
        boxes.append((x0 - left, y0 - bottom, x1 + right, y1 + top))
    return sorted(boxes, key=lambda box: box[1])


def main():
    parser = argparse.ArgumentParser(
        description="row gates of the class-match array with flip-flops on both sides of the phase-1 and bitmap columns")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True, help="table of the rows")
    parser.add_argument("--memories", required=True, help="memory-set file: the masters and counts of the macros")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef"))
    parser.add_argument("--point", choices=("origin", "centre", "east"), default="origin",
                        help="the point of a flip-flop that is held to the bounds; release 1.3's count took the origin")
    args = parser.parse_args()

    # macro outlines from the LEF of each column master
    design = def_reader.read_def(args.def_path)
    cells = def_reader.read_lef(os.path.join(args.lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"))
    masters, counts = read_memory_set(args.memories)
    macros = memory_macros(design, masters, counts)
    phase1_column = tuple(sorted(name for name in macros if PHASE1_TABLES.match(name)))
    bitmap_column = tuple(sorted(name for name in macros if BITMAP_TABLES.match(name)))
    if len(phase1_column) != 2 or len(bitmap_column) < 2:
        sys.exit(f"count_row_gates: phase-1 macros {list(phase1_column)}, bitmap macros {list(bitmap_column)}")
    for master in masters:
        cells.update(def_reader.read_lef(os.path.join(args.lef_dir, master + ".lef")))
    halos = read_halos(args.def_path, phase1_column + bitmap_column)
    phase1 = column(design, cells, halos, phase1_column)
    bitmap = column(design, cells, halos, bitmap_column)
    print(f"macros from {args.memories}: phase-1 {', '.join(phase1_column)}; bitmaps {', '.join(bitmap_column)}")

    # bounds, with each macro's own halo
    west_bound = min(box[0] for box in phase1)
    east_bound = max(box[2] for box in bitmap)
    column_top = max(box[3] for box in phase1 + bitmap)
    # the gap between the lower and upper macro of each column, where each column holds two
    gap = None
    if len(bitmap) == 2:
        gap = (max(phase1[0][3], bitmap[0][3]), min(phase1[1][1], bitmap[1][1]))
    if min(box[0] for box in bitmap) < max(box[2] for box in phase1):
        sys.exit("bitmap column is not east of the phase-1 column")

    # every flip-flop to the row gate that its clock pin reaches through buffers and inverters
    gates = {}
    flops = collections.defaultdict(list)
    unknown = collections.Counter()
    for name, component in design["components"].items():
        kind = def_reader.cell_type(component["master"])
        plain = def_reader.unescape(name)
        match = ROW_GATE.match(plain)
        if match and kind.startswith("ICG"):
            if int(match.group(1)) in gates:
                sys.exit(f"two gates for row {match.group(1)}")
            gates[int(match.group(1))] = name
            continue
        if not FLOP.match(kind):
            continue
        source, _, reason = def_reader.trace_back(design, cells, name, "CLK", [(def_reader.REPEATER, "A")])
        if source is None:
            sys.exit(f"{plain}: {reason}")
        row = ROW_GATE.match(def_reader.unescape(source[0])) if source[0] != "PIN" else None
        if row is None:
            unknown["port" if source[0] == "PIN" else "other"] += 1
            continue
        x0, y0, x1, y1 = def_reader.outline(design, cells, name)
        x = {"centre": (x0 + x1) / 2, "origin": x0, "east": x1}[args.point]
        flops[int(row.group(1))].append((x, (y0 + y1) / 2))

    if sorted(gates) != list(range(ROWS)):
        missing = sorted(set(range(ROWS)) - set(gates))
        sys.exit(f"expected row gates 0 to {ROWS - 1}, found {len(gates)} (missing {missing})")

    # sides of each row
    lines = ["row\tgate\tgate_x\tgate_y\tflops\twest\teast\tbetween\tbetween_above_columns"]
    both = 0
    totals = collections.Counter()
    for row in range(ROWS):
        west = sum(1 for x, _ in flops[row] if x < west_bound)
        east = sum(1 for x, _ in flops[row] if x > east_bound)
        between = [y for x, y in flops[row] if west_bound <= x <= east_bound]
        above = sum(1 for y in between if y > column_top)
        gate_box = def_reader.outline(design, cells, gates[row])
        lines.append(f"{row}\t{def_reader.unescape(gates[row])}\t{(gate_box[0] + gate_box[2]) / 2:.2f}\t"
                     f"{(gate_box[1] + gate_box[3]) / 2:.2f}\t{len(flops[row])}\t{west}\t{east}\t{len(between)}\t{above}")
        if west and east:
            both += 1
            totals.update(west=west, east=east, between=len(between), above=above)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    placed = [flop for row in range(ROWS) for flop in flops[row]]
    between_y = [y for x, y in placed if west_bound <= x <= east_bound]
    print(f"bounds: west {west_bound:.3f} um, east {east_bound:.3f} um (DEF x, flip-flop {args.point}), "
          f"columns' top with halo {column_top:.3f} um")
    print(f"row gates: {ROWS}, flip-flops behind them: {len(placed)}, other flip-flops by clock source: {dict(unknown)}")
    print(f"gates with flip-flops on both sides: {both} of {ROWS}")
    print(f"  their flip-flops: west {totals['west']}, east {totals['east']}, between {totals['between']} "
          f"(above the columns {totals['above']})")
    if between_y:
        print(f"  flip-flops between the bounds lie at y {min(between_y):.2f} to {max(between_y):.2f} um" +
              (f" (gap between the columns' macros with halos: {gap[0]:.2f} to {gap[1]:.2f} um)" if gap else ""))
    print(f"all row-gate flip-flops: west {sum(1 for x, _ in placed if x < west_bound)}, "
          f"east {sum(1 for x, _ in placed if x > east_bound)}, between {len(between_y)}")


if __name__ == "__main__":
    try:
        main()
    except def_reader.LayoutError as error:
        sys.exit(str(error))
