#!/usr/bin/env python3
"""Spare-cell islands of a final layout: every island whole with its flip-flop on a free-running leaf, every register
near one, hclk islands beside the fabric side."""
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import (CELL_LEF, CLOCK_GATE, REPEATER, LayoutError, cell_type, outline, read_def,  # noqa: E402
                        read_lef, trace_back, trace_clock, unescape)

KIT = {
    "ff": "SDFHx1_ASAP7_75t_R",
    "inv0": "INVx1_ASAP7_75t_R",
    "inv1": "INVx1_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "nand0": "NAND2x1_ASAP7_75t_R",
    "nand1": "NAND2x1_ASAP7_75t_R",
    "nor0": "NOR2x1_ASAP7_75t_R",
    "nor1": "NOR2x1_ASAP7_75t_R",
    "and": "AND2x2_ASAP7_75t_R",
    "or": "OR2x2_ASAP7_75t_R",
    "ao22": "AO22x1_ASAP7_75t_R",
    "aoi21": "AOI21x1_ASAP7_75t_R",
    "oai21": "OAI21x1_ASAP7_75t_R",
    "xor": "XOR2x1_ASAP7_75t_R",
    "tie": "TIELOx1_ASAP7_75t_R",
}
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
REGISTER = re.compile(r"^SDFH")
HIERARCHY = re.compile(r"^(u_\w+?)[./](.*)$")
NEAR_UNITS = ("u_ahb_slave", "u_cmd_sync", "u_update_seq")
ALLOCATOR = ("first_free", "second_free", "alloc_term", "free_count")
FABRIC_UNIT = "u_ahb_slave"
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_PATH = [(REPEATER, "A")]


def group_islands(design):
    islands = {}
    strays = []
    for name in design["components"]:
        plain = unescape(name)
        if not plain.startswith("spare_"):
            continue
        match = SPARE_NAME.match(plain)
        if not match or match.group(2) not in KIT:
            strays.append(plain)
            continue
        islands.setdefault(int(match.group(1)), {})[match.group(2)] = name
    return islands, strays


def input_pins(cells, master):
    cell = cells.get(cell_type(master))
    return sorted(pin for pin, direction in cell["pins"].items() if direction == "INPUT") if cell else []


def output_pins(cells, master):
    cell = cells.get(cell_type(master))
    return sorted(pin for pin, direction in cell["pins"].items() if direction == "OUTPUT") if cell else []


def judge_island(design, cells, members):
    """Faults that keep an island from being whole, the uses of its cells by a change (also faults, on a base
    layout), its clock and its bounding box."""
    faults = []
    uses = []
    components = design["components"]
    missing = [role for role in KIT if role not in members]
    if missing:
        faults.append("missing " + " ".join(missing))
    for role, name in members.items():
        component = components[name]
        if component["master"] != KIT[role]:
            faults.append(f"{role} is {component['master']}")
        if component["status"] != "FIXED":
            faults.append(f"{role} is {component['status']}")

    tie_net = design["pin_net"].get((members["tie"], "L")) if "tie" in members else None
    if "tie" in members and tie_net is None:
        faults.append("tie output not connected")
    off_tie = []
    for role, name in members.items():
        if role == "tie":
            continue
        pins = ["D"] if role == "ff" else input_pins(cells, components[name]["master"])
        off_tie += [f"{role}/{pin}" for pin in pins if tie_net is None or design["pin_net"].get((name, pin)) != tie_net]
    if off_tie and tie_net is not None:
        uses.append("off the tie: " + " ".join(off_tie))
    loaded = [f"{role}/{pin}" for role, name in members.items() if role not in ("ff", "tie")
              for pin in output_pins(cells, components[name]["master"])
              if len(design["nets"].get(design["pin_net"].get((name, pin)), [])) > 1]
    if loaded:
        uses.append("output drives a net: " + " ".join(loaded))

    clock = None
    flop = members.get("ff")
    if flop:
        clock, reason = trace_clock(design, cells, flop)
        if clock is None:
            faults.append("CLK " + reason)
        # a late change computes its own load enable in island gates, so the flip-flop must see every clock edge
        source, _, _ = trace_back(design, cells, flop, "CLK", [(REPEATER, "A")])
        if source and source[0] != "PIN" and CLOCK_GATE.match(cell_type(components[source[0]]["master"])):
            faults.append(f"CLK on a gated leaf, behind {unescape(source[0])}")
        source, passed, reason = trace_back(design, cells, flop, "SE", SCAN_PATH)
        inversions = sum(1 for kind in passed if INVERTING.match(kind))
        if source != ("PIN", "scan_en") or inversions % 2:
            reached = f"(reaches {unescape(source[0])}/{source[1]}, {inversions} inversions)" if source else reason
            faults.append("SE not on scan_en " + reached)
        source, passed, reason = trace_back(design, cells, flop, "SI", SCAN_PATH)
        on_chain = source is not None and (source[0] == "PIN" or (
            REGISTER.match(components[source[0]]["master"]) and source[1] == "QN"))
        if not on_chain or design["pin_net"].get((flop, "SI")) == tie_net:
            reached = f"(reaches {unescape(source[0])}/{source[1]})" if source else reason
            faults.append("SI not on a scan chain " + reached)

    box = None
    for name in members.values():
        if components[name]["x"] is None:
            continue
        x0, y0, x1, y1 = outline(design, cells, name)
        box = (x0, y0, x1, y1) if box is None else (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
    if box is None:
        faults.append("no placed cell")
    return faults, uses, clock, box


def distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


def unit_of(name):
    match = HIERARCHY.match(unescape(name))
    return match.groups() if match else ("", "")


def register_class(name):
    unit, rest = unit_of(name)
    if unit in NEAR_UNITS or (unit == "u_class_match" and rest.startswith(ALLOCATOR)):
        return "near"
    return "far"


def check(arguments):
    cells = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    failures = []

    def judge(ok, rule, text):
        print(f"{'PASS' if ok else 'FAIL'} {rule}: {text}")
        if not ok:
            failures.append(rule)

    print(f"spares: layout {arguments.def_file}")
    print("spares: distance is from the centre of a register's cell to the nearest point of the bounding box of a "
          "whole island's 15 cells, in um (DEF units / UNITS DISTANCE MICRONS)")

    # islands and their cell area
    islands, strays = group_islands(design)
    spare_cells = sum(len(members) for members in islands.values()) + len(strays)
    area = 0.0
    for members in islands.values():
        for name in members.values():
            cell = cells.get(cell_type(design["components"][name]["master"]))
            area += cell["size"][0] * cell["size"][1] if cell and cell["size"] else 0.0
    kit_area = sum(cells[cell_type(master)]["size"][0] * cells[cell_type(master)]["size"][1]
                   for master in KIT.values() if cell_type(master) in cells)
    print(f"spares: {len(islands)} islands, {spare_cells} cells named spare_, {area:.2f} um2 of island cell area "
          f"({kit_area:.3f} um2 a whole island, sizes from {os.path.basename(arguments.lef)})")

    # an island removed whole leaves a gap in the numbering
    gaps = sorted(set(range(max(islands, default=-1) + 1)) - set(islands))
    text = f"{spare_cells} cells named spare_, {len(strays)} outside spare_<N>_<role> of the kit"
    if strays:
        text += ": " + " ".join(sorted(strays)[:8])
    if gaps:
        text += f", islands missing from 0 to {max(islands)}: " + " ".join(str(index) for index in gaps[:8])
    judge(not strays and not gaps, "island names", text)

    # whole islands
    whole = {}
    clocks = {"clk": 0, "hclk": 0, None: 0}
    broken = []
    used = []
    for index in sorted(islands):
        faults, uses, clock, box = judge_island(design, cells, islands[index])
        clocks[clock] += 1
        if uses:
            used.append(f"  island {index} used: " + "; ".join(uses))
            if not arguments.used_ok:
                faults += uses
        if faults:
            broken.append(f"  island {index}: " + "; ".join(faults))
        else:
            whole[index] = (clock, box)
    print(f"spares: islands by clock: clk {clocks['clk']}, hclk {clocks['hclk']}, untraced {clocks[None]}")
    gated = [line for line in broken if "CLK on a gated leaf" in line]
    judge(bool(islands) and not gated, "free-running leaves",
          f"{len(islands) - len(gated)} of {len(islands)} island flip-flops on a leaf that no clock gate drives")
    judge(bool(islands) and not broken, "whole islands", f"{len(whole)} of {len(islands)} whole")
    for line in broken:
        print(line)
    if arguments.used_ok:
        print(f"spares: {len(used)} islands used by a change, counted as whole")
        for line in used:
            print(line)

    # registers by the distance they need
    registers = {"near": [], "far": []}
    for name, component in design["components"].items():
        if REGISTER.match(component["master"]) and not unescape(name).startswith("spare_"):
            x0, y0, x1, y1 = outline(design, cells, name)
            registers[register_class(name)].append((name, ((x0 + x1) / 2, (y0 + y1) / 2)))

    def cover(rule, group, limit, text):
        if not group:
            judge(False, rule, f"no {text} found in the layout")
            return
        if not whole:
            judge(False, rule, f"{len(group)} {text}, no whole island to cover them")
            return
        reach = []
        for name, centre in group:
            gap, index = min((distance(centre, box), index) for index, (_, box) in whole.items())
            reach.append((gap, unescape(name), index))
        reach.sort(reverse=True)
        outside = [entry for entry in reach if entry[0] > limit]
        gap, name, index = reach[0]
        judge(not outside, rule, f"{len(group) - len(outside)} of {len(group)} {text} within {limit:g} um of a whole "
              f"island, worst {gap:.2f} um {name} (island {index})")
        for gap, name, index in outside[:8]:
            print(f"  outside: {gap:.2f} um {name} (island {index})")

    cover("near cover", registers["near"], arguments.near,
          "registers of " + ", ".join(NEAR_UNITS) + " and the allocator")
    cover("far cover", registers["far"], arguments.far, "other registers")

    # hclk islands beside the fabric side
    fabric = [(name, centre) for name, centre in registers["near"] if unit_of(name)[0] == FABRIC_UNIT]
    beside = []
    for index, (clock, box) in sorted(whole.items()):
        if clock == "hclk" and fabric:
            gap, name = min((distance(centre, box), name) for name, centre in fabric)
            if gap <= arguments.near:
                beside.append((index, gap, name))
    text = f"{len(beside)} whole islands on hclk within {arguments.near:g} um of a {FABRIC_UNIT} register, " \
           f"at least {arguments.min_hclk_islands} needed"
    if beside:
        index, gap, name = max(beside, key=lambda entry: entry[1])
        text += f" (islands {' '.join(str(entry[0]) for entry in beside)}), worst {gap:.2f} um island {index} to " \
                f"{unescape(name)}"
    if not fabric:
        text = f"no {FABRIC_UNIT} register found in the layout"
    judge(bool(fabric) and len(beside) >= arguments.min_hclk_islands, "hclk islands", text)

    if failures:
        print(f"spares: FAIL ({', '.join(failures)})")
        return 1
    print("spares: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", default=CELL_LEF)
    parser.add_argument("--min-hclk-islands", type=int, default=4)
    parser.add_argument("--near", type=float, default=15.0)
    parser.add_argument("--far", type=float, default=30.0)
    # a metal-only revision takes its change from island cells, which then leave the tie
    parser.add_argument("--used-ok", action="store_true")
    arguments = parser.parse_args()

    try:
        return check(arguments)
    except (LayoutError, OSError, ValueError) as error:
        print(f"FAIL spares: cannot read the layout: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
