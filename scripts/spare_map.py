#!/usr/bin/env python3
"""Spare-cell map of a final layout for integration: every island cell with its place, clock and use."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import KIT, group_islands, input_pins, output_pins  # noqa: E402
from def_reader import CELL_LEF, LayoutError, read_def, read_lef, trace_clock, unescape  # noqa: E402

COLUMNS = ["island", "cell", "role", "master", "x_um", "y_um", "orient", "clock", "used"]


def used(design, cells, members, role, name):
    """A gate is used when its output drives a net or an input has left the island's tie; the flip-flop when D has
    left the tie; the tie when its net reaches a cell outside its island."""
    pin_net = design["pin_net"]
    tie_net = pin_net.get((members["tie"], "L")) if "tie" in members else None
    if role == "tie":
        island_cells = set(members.values())
        return tie_net is not None and any(instance not in island_cells for instance, _ in design["nets"][tie_net])
    if role == "ff":
        return tie_net is None or pin_net.get((name, "D")) != tie_net
    master = design["components"][name]["master"]
    for pin in output_pins(cells, master):
        net = pin_net.get((name, pin))
        if net is not None and len(design["nets"][net]) > 1:
            return True
    return any(pin_net.get((name, pin)) != tie_net for pin in input_pins(cells, master)) or tie_net is None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", default=CELL_LEF)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rst", help="also write one row an island (place of its lower left cell, clock, used cells) "
                                      "as a reStructuredText table, for the integration notes")
    arguments = parser.parse_args()

    try:
        cells = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
    except (LayoutError, OSError, ValueError) as error:
        print(f"spare_map: cannot read the layout: {error}")
        return 1
    islands, strays = group_islands(design)
    if not islands:
        print(f"spare_map: no island in {arguments.def_file}")
        return 1
    if strays:
        print(f"spare_map: {len(strays)} cells named spare_ outside the kit: {' '.join(sorted(strays)[:8])}")
        return 1

    rows = []
    for index in sorted(islands):
        members = islands[index]
        clock = trace_clock(design, cells, members["ff"])[0] if "ff" in members else None
        for role in KIT:
            if role not in members:
                continue
            name = members[role]
            component = design["components"][name]
            placed = component["x"] is not None
            rows.append([str(index), unescape(name), role, component["master"],
                         f"{component['x'] / design['units']:.3f}" if placed else "-",
                         f"{component['y'] / design['units']:.3f}" if placed else "-",
                         component["orient"] or "-", clock or "none",
                         "yes" if used(design, cells, members, role, name) else "no"])

    with open(arguments.out, "w") as out:
        out.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    if arguments.rst:
        with open(arguments.rst, "w") as out:
            out.write(".. list-table::\n   :header-rows: 1\n\n   * - Island\n     - x, y (um)\n     - Clock\n"
                      "     - Used cells\n")
            for index in sorted(islands):
                cells_of = [row for row in rows if row[0] == str(index)]
                placed = [row for row in cells_of if row[4] != "-"]
                x = min(float(row[4]) for row in placed)
                y = min(float(row[5]) for row in placed)
                taken_here = [row[2] for row in cells_of if row[-1] == "yes"]
                out.write(f"   * - {index}\n     - {x:.2f}, {y:.2f}\n     - ``{cells_of[0][7]}``\n"
                          f"     - {', '.join(taken_here) if taken_here else 'none'}\n")
    taken = sum(1 for row in rows if row[-1] == "yes")
    print(f"spare_map: {len(islands)} islands, {len(rows)} cells, {taken} used, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
