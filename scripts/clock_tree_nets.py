#!/usr/bin/env python3
"""The tree builder's buffers of a layout split by clock net: the root tree of each clock port and the subtree
under each clock gate, with its buffers, levels, sinks and the spread of its sinks.

The buffers of the SRAM branches, which the tree stage adds after the tree builder's report, are counted apart
(named clkbuf_sram_*), so that the sum of the other buffers of one port equals the tree builder's own count."""
import argparse
import collections
import re
import sys

import def_reader

SRAM_BRANCH = re.compile(r"^clkbuf_sram_")
ROW_GATE = re.compile(r"^u_class_match\.g_row\[(\d+)\]\.u_gate\.")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")


def kind_of(name, gate_loads):
    """root, row (a class-match row gate), memory (a gate in front of an SRAM) or register (any other gate)."""
    if name is None:
        return "root"
    if ROW_GATE.match(def_reader.unescape(name)):
        return "row"
    return "memory" if gate_loads["macro"] else "register"


def walk(design, cells):
    """Every clock net of both ports in the order found: a dict of groups keyed by (port, gate or None)."""
    def centre(name):
        x0, y0, x1, y1 = def_reader.outline(design, cells, name)
        return ((x0 + x1) / 2, (y0 + y1) / 2)

    def loads(net):
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                continue
            component = design["components"].get(instance)
            if component is None:
                raise def_reader.LayoutError(f"net {net} names {instance}, which is not a component")
            cell = cells.get(def_reader.cell_type(component["master"]))
            if cell is None:
                raise def_reader.LayoutError(f"no LEF for {component['master']}")
            if cell["pins"].get(pin) == "INPUT":
                yield instance, pin, def_reader.cell_type(component["master"])

    # walk each port's tree; a clock gate starts a clock net of its own
    groups = {}
    order = []
    for port in def_reader.CLOCK_PORTS:
        net = next((net for net, pins in design["nets"].items() if ("PIN", port) in pins), None)
        if net is None:
            sys.exit(f"clock_tree_nets: no net on port {port}")
        pending = [(port, None, net)]
        while pending:
            port_name, gate, root = pending.pop(0)
            group = {"port": port_name, "gate": gate, "buffers": 0, "sram_buffers": 0, "levels": 0,
                     "flops": [], "gates": [], "macro": 0, "sink_points": [], "buffer_list": []}
            frontier = [(root, 0)]
            while frontier:
                net, level = frontier.pop(0)
                for instance, pin, kind in loads(net):
                    if def_reader.REPEATER.match(kind):
                        if SRAM_BRANCH.match(instance):
                            group["sram_buffers"] += 1
                        else:
                            group["buffers"] += 1
                            group["levels"] = max(group["levels"], level + 1)
                            group["buffer_list"].append((instance, level + 1))
                        out = design["pin_net"].get((instance, "Y"))
                        if out is None:
                            raise def_reader.LayoutError(f"{instance}/Y is not connected")
                        frontier.append((out, level + 1 if not SRAM_BRANCH.match(instance) else level))
                    elif def_reader.CLOCK_GATE.match(kind) and pin == "CLK":
                        group["gates"].append(instance)
                        group["sink_points"].append(centre(instance))
                        out = design["pin_net"].get((instance, "GCLK"))
                        if out is not None:
                            pending.append((port_name, instance, out))
                    elif FLOP.match(kind):
                        group["flops"].append(instance)
                        group["sink_points"].append(centre(instance))
                    elif kind in cells and cells[kind]["size"] and design["components"][instance]["master"].startswith("fakeram"):
                        group["macro"] += 1
                    else:
                        group["other"] = group.get("other", 0) + 1
            key = (port_name, gate)
            groups[key] = group
            order.append(key)
    return groups, order


def centre(design, cells, name):
    x0, y0, x1, y1 = def_reader.outline(design, cells, name)
    return ((x0 + x1) / 2, (y0 + y1) / 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the tree stage's DEF")
    parser.add_argument("--macros", nargs="*", default=[], help="LEF files of the memory masters")
    parser.add_argument("--out", required=True, help="table of the clock nets")
    parser.add_argument("--log", help="the tree stage's log: the split must add up to the tree builder's own count")
    args = parser.parse_args()

    design = def_reader.read_def(args.def_path)
    cells = def_reader.read_lef()
    for path in args.macros:
        cells.update(def_reader.read_lef(path))
    groups, order = walk(design, cells)

    lines = ["port\tkind\tgate\tbuffers\tlevels\tflops\tgates\tsram_branch_buffers\tsink_width_um\tsink_height_um\t"
             "gate_to_sinks_mean_um"]
    totals = collections.defaultdict(collections.Counter)
    for key in order:
        group = groups[key]
        kind = kind_of(group["gate"], group)
        points = group["sink_points"]
        width = height = mean = 0.0
        if points:
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            width, height = max(xs) - min(xs), max(ys) - min(ys)
            if group["gate"] is not None:
                gx, gy = centre(design, cells, group["gate"])
                mean = sum(abs(x - gx) + abs(y - gy) for x, y in points) / len(points)
        name = def_reader.unescape(group["gate"]) if group["gate"] else group["port"]
        lines.append(f"{group['port']}\t{kind}\t{name}\t{group['buffers']}\t{group['levels']}\t{len(group['flops'])}\t"
                     f"{len(group['gates'])}\t{group['sram_buffers']}\t{width:.1f}\t{height:.1f}\t{mean:.1f}")
        total = totals[(group["port"], kind)]
        total.update(nets=1, buffers=group["buffers"], flops=len(group["flops"]), sram=group["sram_buffers"],
                     buffered=1 if group["buffers"] else 0)
        total["levels_max"] = max(total["levels_max"], group["levels"])
        total["span"] += width + height
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    port_totals = {}
    print("port\tkind\tnets\tbuffered\tbuffers\tmax_levels\tflops\tmean_sink_span_um")
    for port in def_reader.CLOCK_PORTS:
        port_total = 0
        for kind in ("root", "row", "register", "memory"):
            total = totals.get((port, kind))
            if not total:
                continue
            port_total += total["buffers"]
            print(f"{port}\t{kind}\t{total['nets']}\t{total['buffered']}\t{total['buffers']}\t{total['levels_max']}\t"
                  f"{total['flops']}\t{total['span'] / total['nets']:.1f}")
        sram = sum(total["sram"] for (p, _), total in totals.items() if p == port)
        print(f"{port}\tall\t\t\t{port_total}\t\t\t(SRAM branch buffers apart: {sram})")
        port_totals[port] = port_total

    if args.log:
        # the tree builder reports each clock as 'Clock net "NAME" has N sinks' and then 'Created N clock buffers'
        text = open(args.log).read()
        reported = dict(re.findall(r'Clock net "(\w+)" has \d+ sinks\.\s*\n.*?Created (\d+) clock buffers', text))
        for port in def_reader.CLOCK_PORTS:
            if port not in reported:
                sys.exit(f"clock_tree_nets: the log gives no count of {port}'s buffers")
            if int(reported[port]) != port_totals[port]:
                sys.exit(f"clock_tree_nets: {port}: {port_totals[port]} buffers found by clock net, the tree builder "
                         f"reports {reported[port]}")
            print(f"{port}: the split adds up to the tree builder's count of {reported[port]}")


if __name__ == "__main__":
    try:
        main()
    except def_reader.LayoutError as error:
        sys.exit(f"clock_tree_nets: {error}")
