#!/usr/bin/env python3
"""Targets of the final layout that sign-off does not measure: utilization against 47% (or an outline's own plan),
the 2:1 outline, the SLVT share against 35% of the cells, and the cell count against the 48,000 estimate."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lef_sizes, read_settings  # noqa: E402

UTILIZATION_PCT = 47.0
UTILIZATION_GROWTH_PCT = 4.0
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.02
SLVT_SHARE_PCT = 35.0
CELL_ESTIMATE = 48000
CELL_CEILING = 96000


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef"))
    arguments = parser.parse_args()

    outline = read_settings(arguments.outline) if arguments.outline else None
    aspect_ratio = float(outline.get("aspect_ratio", ASPECT_RATIO)) if outline else ASPECT_RATIO

    sizes = read_lef_sizes(arguments.lef_dir)
    design = read_def(arguments.def_file)
    unit = design["units"]
    if not design["rows"] or not design["components"]:
        raise SystemExit("targets: the DEF has no rows or no components")
    failures = []

    def judge(ok, text):
        print(f"targets: {'pass' if ok else 'FAIL'}  {text}")
        if not ok:
            failures.append(text)

    # outline of the core, from its rows
    rows = design["rows"]
    heights = sorted({row[1] for row in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + row_height)
    width, height = (core[2] - core[0]) / unit, (core[3] - core[1]) / unit
    ratio = width / height
    judge(abs(ratio - aspect_ratio) <= ASPECT_TOLERANCE * aspect_ratio,
          f"outline: core {width:.2f} x {height:.2f} um, {ratio:.3f}:1 against {aspect_ratio:.0f}:1")

    # cells by kind; fill is left out of every count
    missing = set()
    area = 0.0
    counts = {"R": 0, "L": 0, "SL": 0}
    taps = macros = 0
    for component in design["components"].values():
        master = component["master"]
        if master not in sizes:
            missing.add(master)
            continue
        kind = sizes.get("class:" + master, "")
        if kind.startswith("CORE SPACER"):
            continue
        area += sizes[master][0] * sizes[master][1]
        if kind.startswith("BLOCK"):
            macros += 1
        elif kind.startswith("CORE WELLTAP"):
            taps += 1
        else:
            flavour = master.rsplit("_", 1)[-1]
            if flavour not in counts:
                missing.add(master)
                continue
            counts[flavour] += 1
    judge(not missing, f"every cell has a LEF size and a threshold flavour ({', '.join(sorted(missing)[:5]) or 'none missing'})")

    utilization = 100 * area / (width * height)
    if outline is None:
        judge(utilization <= UTILIZATION_PCT + UTILIZATION_GROWTH_PCT,
              f"utilization: {utilization:.1f}% of the core (cells, taps and macros), planned {UTILIZATION_PCT:.0f}% "
              f"before the tree and repairs, which may add {UTILIZATION_GROWTH_PCT:.0f} points")
    elif "final_utilization" not in outline:
        judge(False, f"utilization: {utilization:.1f}% of the core, but the outline plans no final figure")
    else:
        # the outline plans its figure after the tree and repairs, so no growth is added
        planned = 100 * float(outline["final_utilization"])
        judge(utilization <= planned, f"utilization: {utilization:.1f}% of the core (cells, taps and macros), "
              f"planned {planned:.0f}% after the tree and repairs")

    cells = sum(counts.values())
    share = 100 * counts["SL"] / cells if cells else 100.0
    judge(share <= SLVT_SHARE_PCT, f"SLVT: {counts['SL']} of {cells} cells, {share:.1f}% against {SLVT_SHARE_PCT:.0f}% "
          f"(RVT {counts['R']}, LVT {counts['L']}; {taps} taps and {macros} macros apart)")

    judge(cells <= CELL_CEILING, f"cells: {cells}, {100 * cells / CELL_ESTIMATE:.0f}% of the {CELL_ESTIMATE} estimate "
          f"(ceiling {CELL_CEILING})")

    if failures:
        raise SystemExit(f"targets: {len(failures)} of the targets missed")
    print("targets: all met")


if __name__ == "__main__":
    sys.exit(main())
