#!/usr/bin/env python3
"""Writes or checks the design description of a speed grade, generated from a base description.

The grade's description is the base one with the core clock at the grade's period, the trace runs pointed
at the grade's cases (NAME_GRADE) and the grade's functional constraints. Everything else, paths into a
patched copy included, is kept as the base has it. JSON holds no comment, so the written file does not say
that it is generated: this script and its --check do.
"""
import argparse
import json
import re
import sys
from pathlib import Path

# core clock period in ns and functional constraints of each grade
GRADES = {
    "1g": {"clk_ns": 1.0, "sdc": ["constraints/rfc_engine_1g_func.sdc"]},
}

CORE_CLOCK = "clk"
TRACE_RUN = re.compile(r"(\+test=trace\s+\+case=)(\w+)")


def grade_design(base, grade):
    settings = GRADES[grade]
    design = json.loads(json.dumps(base))

    clocks = [clock for clock in design["clocks"] if clock["port"] == CORE_CLOCK]
    if len(clocks) != 1:
        raise ValueError(f"the base description has {len(clocks)} clocks on port {CORE_CLOCK}")
    clocks[0]["period_ns"] = settings["clk_ns"]
    clocks[0]["target_ns"] = settings["clk_ns"]

    runs = design["bench"]["plusargs"]
    design["bench"]["plusargs"] = [TRACE_RUN.sub(lambda match: f"{match[1]}{match[2]}_{grade}", run) for run in runs]
    if not any(TRACE_RUN.search(run) for run in runs):
        raise ValueError("the base description has no trace run")

    design["flow"]["sdc"] = list(settings["sdc"])
    return design


def text(design):
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write or check the design description of a speed grade.")
    parser.add_argument("--grade", required=True, choices=sorted(GRADES), help="speed grade")
    parser.add_argument("--design", type=Path, required=True, help="base design description")
    parser.add_argument("--out", type=Path, required=True, help="grade design description")
    parser.add_argument("--check", action="store_true", help="fail if --out differs from a fresh write")
    arguments = parser.parse_args()

    fresh = text(grade_design(json.loads(arguments.design.read_text()), arguments.grade))
    if arguments.check:
        if not arguments.out.is_file():
            print(f"FAIL: {arguments.out} is missing")
            return 1
        if arguments.out.read_text() != fresh:
            print(f"FAIL: {arguments.out} differs from what {arguments.design} gives for grade {arguments.grade}")
            return 1
        print(f"PASS: {arguments.out} is generated from {arguments.design} for grade {arguments.grade}")
        return 0
    arguments.out.write_text(fresh)
    print(f"grade_design: {arguments.out} written from {arguments.design} for grade {arguments.grade}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
