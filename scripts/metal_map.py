#!/usr/bin/env python3
"""Maps the late change onto spare cells of the base layout by function.

The change is written below as gates of the spare kit. Each input names a function of the base design's
registers and ports, which is found among the database's nets by its values under random patterns, as the
functional ECO's patch script pairs nets; or the output of another gate of the change; or a new register,
which is an island flip-flop. The gates' outputs are checked against the patched RTL's own synthesis under
the same patterns before anything is written. Each gate then takes the free spare cell of its kind nearest
the nets that it joins.
"""
import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402

MASK = eco_patch.MASK

# registers of the change, each on an island flip-flop of the fabric clock
REGISTERS = {
    "failed": "u_ahb_slave.failed",
    "irq_fail": "u_ahb_slave.irq_fail",
}

# functions of the base design that the change reads; R is a register's value, P a port's, N the complement
BASE = {
    "not_read_phase": lambda R, P: ~R("u_ahb_slave.read_phase"),
    "not_write_phase": lambda R, P: ~R("u_ahb_slave.write_phase"),
    "index_0_or_1": lambda R, P: R("u_ahb_slave.phase_index[0]") | R("u_ahb_slave.phase_index[1]"),
    "index_2_3_zero": lambda R, P: ~R("u_ahb_slave.phase_index[2]") & ~R("u_ahb_slave.phase_index[3]"),
    "status_index": lambda R, P: R("u_ahb_slave.phase_index[0]") & ~R("u_ahb_slave.phase_index[1]")
    & ~R("u_ahb_slave.phase_index[2]") & ~R("u_ahb_slave.phase_index[3]"),
    "ctrl_write": lambda R, P: R("u_ahb_slave.write_phase") & ~R("u_ahb_slave.phase_index[0]")
    & ~R("u_ahb_slave.phase_index[1]") & ~R("u_ahb_slave.phase_index[2]") & ~R("u_ahb_slave.phase_index[3]"),
    "not_irq_en": lambda R, P: ~R("u_ahb_slave.irq_en"),
    "answer": lambda R, P: R("u_cmd_sync.req") & (R("u_cmd_sync.u_ack_sync.q") | ~R("u_cmd_sync.u_ready_sync.q")),
    "answer_outcome_0": lambda R, P: ~R("u_cmd_sync.u_ack_sync.q") | R("u_cmd_sync.held_outcome[0]"),
    "answer_outcome_1": lambda R, P: ~R("u_cmd_sync.u_ack_sync.q") | R("u_cmd_sync.held_outcome[1]"),
    "hwdata_1": lambda R, P: P("ahb_hwdata[1]"),
    "hwdata_6": lambda R, P: P("ahb_hwdata[6]"),
    "hresetn": lambda R, P: P("hresetn"),
    "not_hresetn": lambda R, P: ~P("hresetn"),
}

# output ports whose buffer takes the new function; the base function that the buffer had is read as old_PORT
PORTS = {"irq": "irq_out", "ahb_hrdata[1]": "read_data_1", "ahb_hrdata[6]": "read_data_6"}

# the change in kit gates: output signal, kind, inputs by pin, meaning; not_failed and not_irq_fail are the
# island flip-flops' QN
GATES = [
    ("irq_fail", "INV", {"A": "not_irq_fail"}, "IRQ_FAIL"),
    ("failed_enabled", "NOR2", {"A": "not_failed", "B": "not_irq_en"}, "FAILED and IRQ_EN"),
    ("irq_out", "AO22", {"A1": "irq_fail", "A2": "failed_enabled", "B1": "not_irq_fail", "B2": "old_irq"},
     "irq: IRQ_EN and FAILED with IRQ_FAIL, else IRQ_EN and DONE"),
    ("not_ctrl_write", "INV", {"A": "ctrl_write"}, "no CTRL write"),
    ("irq_fail_next", "AO22", {"A1": "ctrl_write", "A2": "hwdata_1", "B1": "not_ctrl_write", "B2": "irq_fail"},
     "IRQ_FAIL written from HWDATA[1], else held"),
    ("irq_fail_d", "AND2", {"A": "irq_fail_next", "B": "hresetn"}, "IRQ_FAIL D, reset by hresetn"),
    ("ctrl_read_low", "NOR2", {"A": "not_read_phase", "B": "index_0_or_1"}, "read, index bits 1:0 zero"),
    ("ctrl_read", "AND2", {"A": "ctrl_read_low", "B": "index_2_3_zero"}, "CTRL read"),
    ("read_data_1", "AO22", {"A1": "ctrl_read", "A2": "irq_fail", "B1": "old_ahb_hrdata[1]", "B2": "old_ahb_hrdata[1]"},
     "HRDATA[1] with IRQ_FAIL"),
    ("read_failed", "NOR2", {"A": "not_read_phase", "B": "not_failed"}, "a read with FAILED set"),
    ("failed_read", "AND2", {"A": "status_index", "B": "read_failed"}, "STATUS read with FAILED set"),
    ("read_data_6", "OR2", {"A": "old_ahb_hrdata[6]", "B": "failed_read"}, "HRDATA[6] with FAILED"),
    ("failing_outcome", "OR2", {"A": "answer_outcome_0", "B": "answer_outcome_1"}, "answer's outcome not DONE"),
    ("status_bit_6", "NAND2", {"A": "status_index", "B": "hwdata_6"}, "no STATUS write data bit 6"),
    ("failed_clear", "NOR2", {"A": "not_write_phase", "B": "status_bit_6"}, "FAILED cleared by a write of 1"),
    ("failed_kept", "NOR2", {"A": "not_failed", "B": "failed_clear"}, "FAILED held"),
    ("not_failed_next", "AOI21", {"A1": "answer", "A2": "failing_outcome", "B": "failed_kept"},
     "neither a failing answer nor FAILED held"),
    ("failed_d", "NOR2", {"A": "not_failed_next", "B": "not_hresetn"}, "FAILED D, reset by hresetn"),
]
REGISTER_D = {"failed": "failed_d", "irq_fail": "irq_fail_d"}

KIT = {"INV": ("inv0", "inv1"), "BUF": ("buf",), "NAND2": ("nand0", "nand1"), "NOR2": ("nor0", "nor1"),
       "AND2": ("and",), "OR2": ("or",), "AO22": ("ao22",), "AOI21": ("aoi21",), "OAI21": ("oai21",),
       "XOR2": ("xor",)}
FUNCTION = {
    "INV": lambda v: ~v["A"],
    "BUF": lambda v: v["A"],
    "NAND2": lambda v: ~(v["A"] & v["B"]),
    "NOR2": lambda v: ~(v["A"] | v["B"]),
    "AND2": lambda v: v["A"] & v["B"],
    "OR2": lambda v: v["A"] | v["B"],
    "AO22": lambda v: (v["A1"] & v["A2"]) | (v["B1"] & v["B2"]),
    "AOI21": lambda v: ~((v["A1"] & v["A2"]) | v["B"]),
    "OAI21": lambda v: ~((v["A1"] | v["A2"]) & v["B"]),
    "XOR2": lambda v: v["A"] ^ v["B"],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the database's netlist with cell places, dumped by the stage")
    parser.add_argument("--netlist", required=True, help="the patched RTL's synthesis")
    parser.add_argument("--top", required=True)
    parser.add_argument("--spares", required=True, help="the island table of the spares stage")
    parser.add_argument("--seed", default="metal")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    libs = []
    for vt in ("LVT", "RVT", "SLVT"):
        libs += [f"{lib_dir}/asap7sc7p5t_{group}_{vt}_SS_nldm_{date}" for group, date in
                 (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                  ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib"))]
    functions, sequential = eco_patch.read_liberty(libs)

    base = eco_patch.read_dump(args.base)
    new = eco_patch.read_verilog(args.netlist, args.top)
    for netlist in (base, new):
        netlist.index(functions, sequential)
    base_values = eco_patch.simulate(base, functions, sequential, args.seed)
    new_values = eco_patch.simulate(new, functions, sequential, args.seed)

    places = {}
    for line in open(args.base):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "I" and len(fields) >= 5:
            places[fields[1]] = (float(fields[3]), float(fields[4]))

    def cells_by_key(netlist):
        found = {}
        for cell in netlist.cells:
            if not eco_patch.is_spare(cell):
                found.setdefault(eco_patch.register_key(cell), []).append(cell)
        return found

    base_keys = cells_by_key(base)
    new_keys = cells_by_key(new)

    def base_register(key):
        cells = base_keys.get(key, [])
        if len(cells) != 1 or "QN" not in base.pins[cells[0]]:
            raise SystemExit(f"metal_map: register {key} is not one flip-flop of the database")
        return MASK ^ base_values[base.pins[cells[0]]["QN"]]

    def base_port(name):
        if name not in base.ports:
            raise SystemExit(f"metal_map: no port {name}")
        return base_values[base.ports[name][1]]

    # database nets by value, spare and port nets left out; the fewest loads first
    by_value = {}
    for net, value in base_values.items():
        driver = base.driver.get(net, ("", ""))
        if net.startswith("<") or eco_patch.is_spare(driver[0]) or driver[0] == "" or net in \
                {port_net for _, port_net in base.ports.values()}:
            continue
        by_value.setdefault(value, []).append(net)

    def net_pins(net):
        pins = [places[cell] for cell, _ in base.loads.get(net, []) if cell in places]
        driver = base.driver.get(net)
        if driver and driver[0] in places:
            pins.append(places[driver[0]])
        return pins

    signals = {}
    sources = {}
    read = {signal for _, _, pins, _ in GATES for signal in pins.values()}
    for name, function in BASE.items():
        if name not in read:
            continue
        value = function(base_register, base_port) & MASK
        if bin(value).count("1") < eco_patch.MIN_ONES or bin(value).count("1") > eco_patch.WIDTH - eco_patch.MIN_ONES:
            raise SystemExit(f"metal_map: {name} hardly toggles under the patterns, so it cannot be paired")
        nets = by_value.get(value, [])
        if not nets:
            raise SystemExit(f"metal_map: no net of the database carries {name}")
        net = min(nets, key=lambda n: (len(base.loads.get(n, [])), n))
        signals[name] = value
        sources[name] = ("old", net)

    # the port buffers and the functions that they carry now
    buffers = {}
    for port, signal in PORTS.items():
        port_net = base.ports[port][1]
        cell, pin = base.driver.get(port_net, ("", ""))
        if not cell or not base.cells[cell].startswith("BUF") or len(base.loads.get(port_net, [])) != 1:
            raise SystemExit(f"metal_map: port {port} is not driven by a buffer of its own")
        input_net = base.pins[cell]["A"]
        buffers[port] = cell
        signals[f"old_{port}"] = base_values[input_net]
        sources[f"old_{port}"] = ("old", input_net)

    # the new registers, by their values in the patched synthesis
    for name, key in REGISTERS.items():
        cells = new_keys.get(key, [])
        if len(cells) != 1:
            raise SystemExit(f"metal_map: register {key} is not one flip-flop of the patched synthesis")
        signals[f"not_{name}"] = new_values[new.pins[cells[0]]["QN"]]
        sources[f"not_{name}"] = ("register", name)

    for output, kind, pins, _ in GATES:
        missing = [signal for signal in pins.values() if signal not in signals]
        if missing:
            raise SystemExit(f"metal_map: {output} reads {missing} before they are made")
        signals[output] = FUNCTION[kind]({pin: signals[signal] for pin, signal in pins.items()}) & MASK
        sources[output] = ("gate", output)

    # every changed endpoint against the patched synthesis
    checks = []
    for name, key in REGISTERS.items():
        cell = new_keys[key][0]
        checks.append((f"{key} D", signals[REGISTER_D[name]], new_values[new.pins[cell]["D"]]))
    for port, signal in PORTS.items():
        checks.append((f"port {port}", signals[signal], new_values[new.ports[port][1]]))
    failed = [name for name, ours, theirs in checks if ours != theirs]
    if failed:
        raise SystemExit(f"metal_map: the change differs from the patched synthesis at {', '.join(failed)}")

    # islands: free cells by kind, flip-flops by clock
    islands = []
    for line in open(args.spares):
        index, role, name, master, x, y, orient, clock = line.split()
        islands.append((int(index), role, name, float(x), float(y), clock))
    dbu = 1000.0
    free = {}
    for index, role, name, x, y, clock in islands:
        free.setdefault(role, []).append((name, x / dbu, y / dbu, clock, index))

    def centroid(points):
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def um(point):
        return (point[0] / dbu, point[1] / dbu)

    # islands nearest the fabric registers: two with hclk flip-flops, then more until every kind that the gates
    # need is there, so that as few tie nets as possible are rerouted
    fabric = centroid([um(places[cell]) for cell in base.cells
                       if cell.startswith("u_ahb_slave.") and cell in places and base.cells[cell].startswith("SDF")])
    centres = {}
    for index, role, name, x, y, clock in islands:
        centres.setdefault(index, []).append((x / dbu, y / dbu, clock if role == "ff" else None))
    island_clock = {index: next(c for _, _, c in cells if c) for index, cells in centres.items()}
    by_distance = sorted(centres, key=lambda index: (math.dist(centroid([p[:2] for p in centres[index]]), fabric), index))
    chosen = [index for index in by_distance if island_clock[index] == "hclk"][:len(REGISTERS)]
    if len(chosen) < len(REGISTERS):
        raise SystemExit("metal_map: too few hclk islands")
    needed = {}
    for _, kind, _, _ in GATES:
        needed[kind] = needed.get(kind, 0) + 1

    def enough(indices):
        return all(needed[kind] <= len(indices) * len(KIT[kind]) for kind in needed)

    for index in by_distance:
        if enough(chosen):
            break
        if index not in chosen:
            chosen.append(index)
    if not enough(chosen):
        raise SystemExit("metal_map: the islands hold too few spare cells of some kind")
    free = {role: [item for item in items if item[4] in chosen] for role, items in free.items()}

    used = {}
    lines = []
    report = []
    flop_of = {}
    for name in REGISTERS:
        options = [item for item in free.get("ff", []) if item[3] == "hclk" and item[0] not in used.values()]
        best = min(options, key=lambda item: (math.dist(item[1:3], fabric), item[0]))
        used[f"register {name}"] = best[0]
        flop_of[name] = best
        report.append(f"metal: {best[0]} is {REGISTERS[name]}, {math.dist(best[1:3], fabric):.1f} um from the "
                      f"fabric registers' centre")
        lines.append(f"flop\t{best[0]}\t{name}\tnew:metal_{REGISTER_D[name]}")

    def where(signal):
        kind, name = sources[signal]
        if kind == "old":
            return centroid([um(p) for p in net_pins(name)])
        if kind == "register":
            return flop_of[name][1:3]
        return gate_place.get(name)

    gate_place = {}
    loads = {}
    for output, kind, pins, _ in GATES:
        for signal in pins.values():
            loads.setdefault(signal, []).append(output)
    for name, signal in REGISTER_D.items():
        loads.setdefault(signal, []).append(("register", name))

    for output, kind, pins, meaning in GATES:
        points = [where(signal) for signal in pins.values()]
        for load in loads.get(output, []):
            if isinstance(load, tuple):
                points.append(flop_of[load[1]][1:3])
        for port, signal in PORTS.items():
            if signal == output:
                points.append(um(places[buffers[port]]))
        target = centroid([p for p in points if p])
        options = [item for role in KIT[kind] for item in free.get(role, []) if item[0] not in used.values()]
        if not options:
            raise SystemExit(f"metal_map: no free {kind} spare for {output}")
        best = min(options, key=lambda item: (math.dist(item[1:3], target), item[0]))
        used[output] = best[0]
        gate_place[output] = best[1:3]
        report.append(f"metal: {best[0]} is {kind} {output} ({meaning}), {math.dist(best[1:3], target):.1f} um "
                      f"from the nets it joins")
        lines.append(f"gate\t{best[0]}\t{kind}\t{output}")
        for pin, signal in pins.items():
            source, name = sources[signal]
            if source == "old":
                reference = f"old:{name}"
            elif source == "register":
                reference = f"register:{flop_of[name][0]}"
            else:
                reference = f"new:metal_{name}"
            lines.append(f"connect\t{best[0]}\t{pin}\t{reference}")
        lines.append(f"output\t{best[0]}\tY\tnew:metal_{output}")

    for port, signal in PORTS.items():
        lines.append(f"rewire\t{buffers[port]}\tA\tnew:metal_{signal}")
        report.append(f"metal: port buffer {buffers[port]} of {port} takes {signal}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    islands_used = sorted({int(name.split("_")[1]) for name in used.values()})
    for name, ours, theirs in checks:
        report.append(f"metal: {name} equals the patched synthesis under {eco_patch.WIDTH} patterns")
    report.append(f"metal: {len(GATES)} gates and {len(REGISTERS)} flip-flops from islands {', '.join(map(str, islands_used))}; "
                  f"{sum(1 for s in sources.values() if s[0] == 'old')} database nets read")
    print("\n".join(report))


if __name__ == "__main__":
    main()
