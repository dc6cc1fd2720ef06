#!/usr/bin/env python3
"""Each clock gate's registers, enabled share and saving, from two sign-off runs of the same build.

The gated run gives each gate's enable activity and, through the final netlist, the registers under it
(through the clock buffers below the gate). The saving is the power that the same registers drew in the
earlier run, less what they and the gate draw now. Registers are matched by name; one that the earlier
netlist lacks counts at the mean power of a flip-flop clocked in every cycle there.
"""
import argparse
import collections
import csv
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        if master in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        connections = {pin: clean(net) for pin, net in PIN.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin not in ("Y", "GCLK", "QN", "Q"):
                loads[net].append((name, pin))
    if not cells:
        fail(f"no cells read from {path}")
    return cells, loads


def register_name(instance):
    """synthesis appends how it mapped a register ($_DFFE_PP_ and the like), which a gate changes"""
    return re.sub(r"\$.*$", "", instance)


def read_power(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[register_name(row["instance"])] = (row["cell"], float(row["total_w"]) * 1e3)
    return power


def read_enables(path):
    enables = {}
    pattern = re.compile(r'set "::so::activity\((.*)\.ENA\)" \{(\S+) (\S+)\}')
    with open(path) as lines:
        for line in lines:
            match = pattern.match(line)
            if match:
                enables[match.group(1).replace("\\", "")] = float(match.group(3))
    return enables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of the gated build")
    parser.add_argument("--after", required=True, type=Path, help="sign-off folder of the gated build")
    parser.add_argument("--before", required=True, type=Path, help="sign-off folder of the earlier build")
    parser.add_argument("--rst", action="store_true")
    args = parser.parse_args()

    cells, loads = read_netlist(args.netlist)
    after = read_power(args.after / "power" / "instances.tsv")
    before = read_power(args.before / "power" / "instances.tsv")
    enables = read_enables(args.after / "activity" / "activity.tcl")
    free_running = [watts for name, (cell, watts) in before.items()
                    if cell.startswith(("SDF", "DFF")) and name.startswith(("u_update_seq", "u_cmd_sync"))]
    if not free_running:
        fail("no flip-flops of the update sequencer in the earlier run")
    mean_register = sorted(free_running)[len(free_running) // 2]

    groups = collections.OrderedDict()
    for name, (master, pins) in sorted(cells.items()):
        if not master.startswith("ICG"):
            continue
        if name not in enables:
            fail(f"no enable activity for {name}")
        frontier = [pins.get("GCLK")]
        registers = []
        macros = []
        while frontier:
            net = frontier.pop()
            for load, pin in loads.get(net, []):
                load_master = cells[load][0]
                if load_master.startswith(("BUF", "INV", "HB")):
                    frontier.append(cells[load][1].get("Y"))
                elif load_master.startswith(("SDF", "DFF")):
                    registers.append(load)
                elif load_master.startswith("fakeram"):
                    macros.append(load)
        label = re.sub(r"\[\d+\]", "[*]", re.sub(r"\.g_(weak|strong)\.u_icg$", "", name))
        entry = groups.setdefault(label, {"gates": 0, "registers": 0, "macros": 0, "enable": 0.0,
                                          "before": 0.0, "after": 0.0, "matched": 0})
        entry["gates"] += 1
        entry["registers"] += len(registers)
        entry["macros"] += len(macros)
        entry["enable"] += enables[name]
        entry["after"] += after.get(name, ("", 0.0))[1]
        for register in registers + macros:
            key = register_name(register)
            entry["after"] += after[key][1]
            if key in before:
                entry["before"] += before[key][1]
                entry["matched"] += 1
            else:
                entry["before"] += mean_register

    rows = []
    totals = [0.0, 0.0]
    for label, entry in groups.items():
        saving = entry["before"] - entry["after"]
        totals[0] += entry["before"]
        totals[1] += entry["after"]
        sinks = f"{entry['registers']}" + (f" + {entry['macros']} macros" if entry["macros"] else "")
        rows.append([label, entry["gates"], sinks, f"{entry['enable'] / entry['gates']:.3f}",
                     f"{entry['before']:.3f}", f"{entry['after']:.3f}", f"{saving:.3f}"])
    header = ["gate", "gates", "registers", "enabled", "mW before", "mW after", "saving mW"]
    unmatched = sum(entry["registers"] + entry["macros"] - entry["matched"] for entry in groups.values())
    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        for row in [header] + rows:
            print(f"   * - {row[0]}")
            for cell in row[1:]:
                print(f"     - {cell}")
    else:
        widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
        for row in [header] + rows:
            print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(f"\nall gates: {totals[0]:.3f} mW before, {totals[1]:.3f} mW after, saving {totals[0] - totals[1]:.3f} mW; "
          f"{unmatched} registers not in the earlier run, counted at {mean_register * 1e3:.2f} uW each")


if __name__ == "__main__":
    main()
