#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files: XOR of the flattened geometry and shape counts on every layer."""
import argparse
import glob
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
TILE_UM = 40.0


def layer_names():
    """Layer names by (layer, datatype) from the platform's layer properties, with the technology's LEF/DEF layer
    map for layers that they leave out."""
    names = {}
    sources = []
    for path in sorted(glob.glob(os.path.join(PLATFORM, "**", "*.lyp"), recursive=True)):
        for block in re.findall(r"<properties>(.*?)</properties>", open(path).read(), re.S):
            name = re.search(r"<name>(.*?)</name>", block, re.S)
            source = re.search(r"<source>\s*(\d+)/(\d+)", block)
            if name and source:
                label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name.group(1)).strip()
                names.setdefault((int(source.group(1)), int(source.group(2))), label)
        sources.append(path)
    for path in sorted(glob.glob(os.path.join(PLATFORM, "**", "*.lyt"), recursive=True)):
        for entry in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", open(path).read()):
            names.setdefault((int(entry[1]), int(entry[2])), entry[0].strip())
        sources.append(path)
    return names, sources if names else []


def read(path, top_name):
    if not os.path.isfile(path):
        raise RuntimeError(f"no file {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise RuntimeError(f"{path} has no cell {top_name}")
    return layout, top


def texts(layout, top, index):
    found = set()
    dbu = layout.dbu
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, round(text.x * dbu, 4), round(text.y * dbu, 4)))
        shapes.next()
    return found


def xor_area(before, after, layers, threads):
    """Area of the XOR in um2, by tiles so that the work spreads over threads."""
    layout_a, top_a, index_a = before
    layout_b, top_b, index_b = after
    processor = db.TilingProcessor()
    processor.dbu = layout_a.dbu
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    processor.input("a", top_a.begin_shapes_rec(index_a))
    # a file with another database unit is scaled onto the first one's grid
    processor.input("b", top_b.begin_shapes_rec(index_b), db.ICplxTrans(layout_b.dbu / layout_a.dbu))
    difference = db.Region()
    processor.output("o", difference)
    processor.queue("_output(o, a ^ b)")
    processor.execute(f"xor {layers}")
    return difference.area() * layout_a.dbu * layout_a.dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    try:
        layout_a, top_a = read(arguments.before, arguments.top)
        layout_b, top_b = read(arguments.after, arguments.top)
    except RuntimeError as error:
        print(f"gds-compare: cannot read: {error}")
        return 1

    names, sources = layer_names()
    keys = {(info.layer, info.datatype) for layout in (layout_a, layout_b)
            for info in (layout.get_info(index) for index in layout.layer_indexes())}

    report = [f"before {arguments.before}", f"after  {arguments.after}",
              f"top cell {arguments.top}, flattened, XOR per layer and datatype on tiles of {TILE_UM:g} um",
              f"layer names from {', '.join(sources)}" if sources else "no layer map found: layers by number only", ""]
    rows = []
    for key in sorted(keys):
        # a layer missing from one file is made there empty
        index_a = layout_a.layer(*key)
        index_b = layout_b.layer(*key)
        count_a = db.Region(top_a.begin_shapes_rec(index_a)).count()
        count_b = db.Region(top_b.begin_shapes_rec(index_b)).count()
        area = xor_area((layout_a, top_a, index_a), (layout_b, top_b, index_b), f"{key[0]}/{key[1]}",
                        arguments.threads)
        labels_a = texts(layout_a, top_a, index_a)
        labels_b = texts(layout_b, top_b, index_b)
        labels = len(labels_a ^ labels_b)
        state = "differs" if area > 0 or labels or count_a != count_b else "same"
        rows.append((state, f"{key[0]}/{key[1]}", names.get(key, "-"), area, count_a, count_b,
                     len(labels_a), len(labels_b), labels))

    header = f"{'state':8} {'layer':8} {'name':20} {'xor um2':>12} {'shapes before':>14} {'shapes after':>13} " \
             f"{'labels':>15} {'labels changed':>14}"
    for title, wanted in (("layers that differ", "differs"), ("layers that are identical", "same")):
        chosen = [row for row in rows if row[0] == wanted]
        report += [f"{title}: {len(chosen)}", header]
        for state, layer, name, area, count_a, count_b, labels_a, labels_b, labels in chosen:
            report.append(f"{state:8} {layer:8} {name:20} {area:12.4f} {count_a:14d} {count_b:13d} "
                          f"{f'{labels_a} -> {labels_b}':>15} {labels:14d}")
        report.append("")
    changed = [row[2] if row[2] != "-" else row[1] for row in rows if row[0] == "differs"]
    geometry = [row[2] if row[2] != "-" else row[1] for row in rows if row[3] > 0]
    report.append(f"gds-compare: {len(rows)} layers, {len(changed)} differ ({', '.join(changed) or 'none'}), "
                  f"{len(rows) - len(changed)} identical")
    report.append(f"gds-compare: geometry differs on {len(geometry)} layers ({', '.join(geometry) or 'none'})")

    text = "\n".join(report) + "\n"
    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
