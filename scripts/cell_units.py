#!/usr/bin/env python3
"""Count the cells of a netlist by design unit.

Registers, clock gates and macros keep their hierarchical names, so they carry their unit. A combinational cell
takes the unit that most of the cells it drives belong to, or failing that the unit of most of its drivers.
Cells that layout added (hold, repair and clock buffers, port buffers) are counted apart.
"""
import argparse
import collections
import re
import sys

UNITS = {
    "u_class_match": "class-match array",
    "u_lookup": "lookup pipeline",
    "u_update_seq": "update sequencer",
    "u_cmd_sync": "fabric side",
    "u_ahb_slave": "fabric side",
}
MACROS = ("p0_table", "p1_table", "p2_table", "p3_table", "bitmap_a", "bitmap_b")
LAYOUT_PREFIXES = ("hold", "rebuffer", "clkbuf", "clkload", "input", "output", "remap", "load_slew", "split",
                   "wire", "max_length", "delay", "place", "cts", "rsz")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
SKIPPED = ("TAPCELL", "FILLER", "DECAP")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
args = parser.parse_args()

text = open(args.netlist).read()
instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S)
cells = {}
drivers = {}
loads = collections.defaultdict(list)
for cell, name, body in instances:
    if not (cell.endswith(("_R", "_L", "_SL")) or cell.startswith("fakeram")):
        continue
    if cell.startswith(SKIPPED):
        continue
    name = name.lstrip("\\")
    cells[name] = cell
    for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
        net = net.strip()
        if not net:
            continue
        if pin in OUTPUT_PINS or pin.startswith("rd_out"):
            drivers[net] = name
        else:
            loads[net].append(name)
if not cells:
    sys.exit(f"cell_units: no cells read from {args.netlist}")


def named_unit(name):
    top = name.split(".")[0]
    if top in UNITS:
        return UNITS[top]
    if top.startswith(MACROS):
        return "SRAM macros"
    if "." not in name and name.startswith(LAYOUT_PREFIXES):
        return "added in layout"
    return None


label = {name: named_unit(name) for name in cells}
fanout = collections.defaultdict(list)
fanin = collections.defaultdict(list)
for net, driver in drivers.items():
    for load in loads[net]:
        fanout[driver].append(load)
        fanin[load].append(driver)

# spread the units over the combinational cells until nothing changes; buffers added in layout pass their
# neighbours' units through
voters = set(UNITS.values())


def reached(name, edges, depth=8):
    if label[name] != "added in layout" or depth == 0:
        return [label[name]]
    found = []
    for other in edges[name]:
        found += reached(other, edges, depth - 1)
    return found


while True:
    changed = 0
    for name in cells:
        if label[name] is not None:
            continue
        votes = collections.Counter(u for x in fanout[name] for u in reached(x, fanout) if u in voters)
        if not votes:
            votes = collections.Counter(u for x in fanin[name] for u in reached(x, fanin) if u in voters)
        if votes:
            label[name] = votes.most_common(1)[0][0]
            changed += 1
    if not changed:
        break

counts = collections.Counter(label[name] or "unassigned" for name in cells)
for unit, count in counts.most_common():
    print(f"cells: {unit:20s} {count:7d}")
print(f"cells: {'total':20s} {sum(counts.values()):7d}")

kinds = collections.Counter(re.sub(r"[_0-9]+$", "", name.split("_")[0]) for name in cells if label[name] == "added in layout")
if kinds:
    print("cells added in layout: " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))
