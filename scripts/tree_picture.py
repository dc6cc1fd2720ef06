#!/usr/bin/env python3
"""A picture (SVG) of a layout's clk tree over its placement: macros, the flip-flops of each class-match row gate
in the row's colour, the row gates, and the tree builder's buffers by clock net and level."""
import argparse
import colorsys
import sys

import clock_tree_nets
import def_reader

WIDTH = 1100


def row_colour(row):
    red, green, blue = colorsys.hsv_to_rgb((row * 0.381966) % 1.0, 0.85, 0.85)
    return f"#{int(red * 255):02x}{int(green * 255):02x}{int(blue * 255):02x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the tree stage's DEF")
    parser.add_argument("--macros", nargs="*", default=[], help="LEF files of the memory masters")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = def_reader.read_def(args.def_path)
    cells = def_reader.read_lef()
    for path in args.macros:
        cells.update(def_reader.read_lef(path))
    groups, order = clock_tree_nets.walk(design, cells)

    boxes = {name: def_reader.outline(design, cells, name) for name, component in design["components"].items()
             if component["x"] is not None and def_reader.cell_type(component["master"]) in cells}
    x_min = min(box[0] for box in boxes.values())
    y_min = min(box[1] for box in boxes.values())
    x_max = max(box[2] for box in boxes.values())
    y_max = max(box[3] for box in boxes.values())
    scale = WIDTH / (x_max - x_min)
    height = (y_max - y_min) * scale

    def point(x, y):
        return (x - x_min) * scale, height - (y - y_min) * scale

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{WIDTH}" height="{height + 60:.0f}" '
           f'viewBox="0 0 {WIDTH} {height + 60:.0f}" font-family="sans-serif" font-size="13">',
           f'<rect x="0" y="0" width="{WIDTH}" height="{height:.1f}" fill="#ffffff" stroke="#000000"/>']
    for name, component in sorted(design["components"].items()):
        if not component["master"].startswith("fakeram"):
            continue
        x0, y0, x1, y1 = boxes[name]
        left, top = point(x0, y1)
        out.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{(x1 - x0) * scale:.1f}" '
                   f'height="{(y1 - y0) * scale:.1f}" fill="#d0d0d0" stroke="#808080"/>')

    # the row gates' flip-flops, then a line from each gate to each of its level-1 buffers, then the buffers
    lines, dots, marks = [], [], []
    level_colours = {1: "#202020", 2: "#8000c0", 3: "#e00000", 4: "#e08000"}
    for key in order:
        group = groups[key]
        if key[0] != "clk":
            continue
        kind = clock_tree_nets.kind_of(group["gate"], group)
        if kind == "row":
            row = int(clock_tree_nets.ROW_GATE.match(def_reader.unescape(group["gate"])).group(1))
            colour = row_colour(row)
            for flop in group["flops"]:
                x, y = point(*clock_tree_nets.centre(design, cells, flop))
                dots.append(f'<circle cx="{x:.1f}" cy="{y:.1f}" r="1.3" fill="{colour}"/>')
            gx, gy = point(*clock_tree_nets.centre(design, cells, group["gate"]))
            marks.append(f'<rect x="{gx - 3:.1f}" y="{gy - 3:.1f}" width="6" height="6" fill="{colour}" stroke="#000000"/>')
            for buffer, level in group["buffer_list"]:
                bx, by = point(*clock_tree_nets.centre(design, cells, buffer))
                if level == 1:
                    lines.append(f'<line x1="{gx:.1f}" y1="{gy:.1f}" x2="{bx:.1f}" y2="{by:.1f}" stroke="{colour}" '
                                 f'stroke-width="0.8"/>')
                marks.append(f'<circle cx="{bx:.1f}" cy="{by:.1f}" r="2.2" fill="none" '
                             f'stroke="{level_colours.get(level, "#000000")}" stroke-width="1.2"/>')
        elif kind == "root":
            for buffer, level in group["buffer_list"]:
                bx, by = point(*clock_tree_nets.centre(design, cells, buffer))
                marks.append(f'<path d="M{bx - 2.5:.1f},{by + 2:.1f} L{bx + 2.5:.1f},{by + 2:.1f} L{bx:.1f},{by - 2.5:.1f} Z" '
                             f'fill="#0050ff" fill-opacity="{0.25 + 0.75 * level / max(1, group["levels"]):.2f}"/>')
    out += dots + lines + marks

    rows = [groups[key] for key in order if key[0] == "clk" and clock_tree_nets.kind_of(groups[key]["gate"], groups[key]) == "row"]
    root = groups[("clk", None)]
    row_buffers = sum(group["buffers"] for group in rows)
    legend = (f"{args.title}: row gates (squares) and their flip-flops (dots), one colour a row; row-subtree buffers "
              f"(rings: black level 1, purple 2, red 3), {row_buffers} in all; root-tree buffers (blue triangles, "
              f"darker deeper), {root['buffers']} in {root['levels']} levels")
    out.append(f'<text x="6" y="{height + 20:.0f}">{legend[:150]}</text>')
    out.append(f'<text x="6" y="{height + 40:.0f}">{legend[150:]}</text>')
    out.append("</svg>")
    with open(args.out, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print(f"tree_picture: {args.out}, {len(dots)} flip-flops, {row_buffers} row-subtree buffers, "
          f"{root['buffers']} root buffers")


if __name__ == "__main__":
    try:
        main()
    except def_reader.LayoutError as error:
        sys.exit(f"tree_picture: {error}")
