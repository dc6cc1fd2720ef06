#!/usr/bin/env python3
"""Power of one sign-off run by group, by unit, by macro and by register group.

Reads the sign-off folder of a configuration (report.json, power/instances.tsv and
activity/activity.tcl, the workload run's activity that sign-off's power used).
"""
import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_activity(path):
    activity = {}
    with open(path) as lines:
        for line in lines:
            if not line.startswith("set "):
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                fail(f"unread activity line: {line.strip()[:120]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def kind_of(cell):
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith(("DFF", "SDF")):
        return "register"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "filler"
    return "logic"


def unit_of(instance):
    parts = instance.split(".")
    if len(parts) == 1:
        if instance.startswith("clkbuf") or instance.startswith("clkload"):
            return "clock tree"
        if instance.startswith("spare_"):
            return "spare islands"
        return "top level"
    head = re.sub(r"\[\d+\]$", "", parts[0])
    return head


def register_group(instance):
    name = re.sub(r"\$.*$", "", instance)
    return re.sub(r"(\[\d+\])+$", "", name)


def table(rows, header, rst):
    if rst:
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        for row in [header] + rows:
            print(f"   * - {row[0]}")
            for cell in row[1:]:
                print(f"     - {cell}")
        print()
    else:
        widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
        for row in [header] + rows:
            print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
        print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", type=Path, help="sign-off output folder of one configuration")
    parser.add_argument("--rst", action="store_true", help="tables in reStructuredText")
    parser.add_argument("--registers", type=int, default=40, help="register groups to list")
    parser.add_argument("--min-group", type=int, default=8, help="smallest register group listed")
    args = parser.parse_args()

    report_path = args.signoff_dir / "report.json"
    instances_path = args.signoff_dir / "power" / "instances.tsv"
    activity_path = args.signoff_dir / "activity" / "activity.tcl"
    for path in (report_path, instances_path, activity_path):
        if not path.is_file():
            fail(f"missing {path}")

    figures = json.loads(report_path.read_text()).get("figures", {})
    group_keys = ["macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "power_mw"]
    for key in group_keys:
        if key not in figures:
            fail(f"{report_path} has no figure {key}")
    activity = read_activity(activity_path)
    if "clk" not in activity:
        fail("no activity on clk")
    cycles_per_second = activity["clk"][0] / 2

    print("Sign-off groups (mW)")
    print()
    cells = figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]
    rows = [[key.replace("_power_mw", "").replace("_mw", ""), f"{figures[key]:.2f}"] for key in group_keys]
    rows.insert(4, ["standard cells", f"{cells:.2f}"])
    table(rows, ["group", "mW"], args.rst)

    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.defaultdict(lambda: collections.defaultdict(int))
    macros = []
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    gates = []
    with open(instances_path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            try:
                total = float(row["total_w"]) * 1e3
            except (KeyError, ValueError):
                fail(f"unread instance line: {row}")
            instance = row["instance"]
            kind = kind_of(row["cell"])
            if kind == "filler":
                continue
            unit = unit_of(instance)
            by_unit[unit][kind] += total
            counts[unit][kind] += 1
            if kind == "macro":
                clock = activity.get(instance + ".clk")
                enable = activity.get(instance + ".ce_in")
                if clock is None or enable is None:
                    fail(f"no activity on the clock or chip enable of {instance}")
                macros.append([instance, row["cell"], f"{clock[0] / 2 / cycles_per_second:.3f}",
                               f"{enable[1]:.3f}", f"{total:.3f}"])
            elif kind == "register":
                clock = activity.get(instance + ".CLK")
                output = activity.get(instance + ".QN", activity.get(instance + ".Q"))
                if clock is None or output is None:
                    fail(f"no activity on the clock or output of {instance}")
                entry = registers[register_group(instance)]
                entry[0] += 1
                entry[1] += total
                entry[2] += output[0] / 2 / cycles_per_second
                entry[3] += clock[0] / 2 / cycles_per_second
            elif kind == "clock gate":
                enable = activity.get(instance + ".ENA")
                if enable is None:
                    fail(f"no activity on the enable of {instance}")
                gates.append([instance, enable[1], total])

    print("Units (mW)")
    print()
    kinds = ["macro", "clock gate", "register", "logic"]
    rows = []
    for unit in sorted(by_unit, key=lambda name: -sum(by_unit[name].values())):
        rows.append([unit] + [f"{by_unit[unit][kind]:.3f} ({counts[unit][kind]})" if counts[unit][kind] else "" for kind in kinds]
                    + [f"{sum(by_unit[unit].values()):.3f}"])
    table(rows, ["unit"] + [f"{kind} (cells)" for kind in kinds] + ["total"], args.rst)

    print("Macros: clocked share of core cycles, chip enable high, power")
    print()
    table(macros, ["macro", "cell", "clocked", "enabled", "mW"], args.rst)

    if gates:
        print("Clock gates: enable high, power, by group")
        print()
        gate_groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for instance, enable, total in gates:
            name = re.sub(r"\[\d+\]", "[*]", instance)
            entry = gate_groups[name]
            entry[0] += 1
            entry[1] += enable
            entry[2] += total
        rows = [[name, count, f"{enable / count:.3f}", f"{total:.3f}"]
                for name, (count, enable, total) in sorted(gate_groups.items())]
        table(rows, ["gate", "count", "enabled", "mW"], args.rst)

    print("Register groups: clock edges and output changes per core cycle, power")
    print()
    rows = []
    listed = [(name, entry) for name, entry in registers.items() if entry[0] >= args.min_group]
    for name, (count, total, toggles, clocked) in sorted(listed, key=lambda item: -item[1][1])[:args.registers]:
        rows.append([name, count, f"{clocked / count:.3f}", f"{toggles / count:.4f}", f"{total:.3f}"])
    table(rows, ["registers", "bits", "clocked", "output changes", "mW"], args.rst)


if __name__ == "__main__":
    main()
