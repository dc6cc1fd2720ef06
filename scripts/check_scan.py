#!/usr/bin/env python3
"""Scan shift simulation of a layout netlist: every chain is traced from its scan_in port to its
scan_out port, and a random pattern is shifted through all chains at once in Icarus Verilog with
the platform's cell models. The pattern must leave each chain after exactly its traced length,
inverted once for each flip-flop and inverter on the way."""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

CELL_LIBRARIES = ["AO", "INVBUF", "OA", "SIMPLE"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}
SHIFT_PERIOD_NS = 10


def statements(text):
    """The netlist's module body, one statement a time, with comments removed."""
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    return [part.strip() for part in body.split(";") if part.strip()]


def connections(text):
    """Pin to net of an instance's connection list; a concatenation is kept as its text."""
    found = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return found
        open_at = text.index("(", start)
        pin = text[start + 1:open_at].strip()
        depth, index = 0, open_at
        while True:
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        found[pin] = " ".join(text[open_at + 1:index].split())
        position = index + 1


def read_netlist(path):
    instances = {}
    loads = {}
    drivers = {}
    ports = {}
    aliases = []
    for statement in statements(Path(path).read_text()):
        words = statement.split()
        if words[0] in ("input", "output"):
            width = 1
            if words[1].startswith("["):
                high, low = map(int, re.match(r"\[(\d+):(\d+)\]", words[1]).groups())
                width = high - low + 1
            ports[words[-1]] = (words[0], width)
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign":
            target, source = [side.strip() for side in statement[len("assign"):].split("=")]
            aliases.append((target, source))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"scan: unread netlist statement: {statement[:80]}")
        cell, name, rest = match.groups()
        pins = connections(rest)
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if net.startswith("{"):
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for target, source in aliases:
        loads.setdefault(source, []).extend(loads.get(target, []))
        loads[target] = loads[source]
    return instances, loads, drivers, ports


def reach(net, instances, loads, outputs):
    """Scan inputs and output ports that a net reaches through buffers and inverters, with the inversions."""
    found = []
    front = [(net, 0)]
    seen = set()
    while front:
        net, inversions = front.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.append(("port", net, inversions))
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if cell.startswith("SDFH") and pin == "SI":
                found.append(("flop", name, inversions))
            elif re.match(r"(BUF|INV|HB|CKINV)", cell) and pin == "A":
                front.append((pins["Y"], inversions + bool(re.match(r"(INV|CKINV)", cell))))
    return found


def trace(instances, loads, ports, chain_count):
    outputs = {f"scan_out[{index}]" for index in range(chain_count)}
    chains = []
    for index in range(chain_count):
        flops, inversions = [], 0
        net = f"scan_in[{index}]"
        while True:
            found = reach(net, instances, loads, outputs)
            if len(found) != 1:
                where = flops[-1] if flops else net
                raise SystemExit(f"scan: chain {index} after {where} reaches {len(found)} scan inputs or outputs: "
                                 f"{', '.join(item[1] for item in found[:4])}")
            kind, name, inverted = found[0]
            inversions += inverted
            if kind == "port":
                if name != f"scan_out[{index}]":
                    raise SystemExit(f"scan: chain {index} ends on {name}")
                break
            if name in flops:
                raise SystemExit(f"scan: chain {index} loops at {name}")
            flops.append(name)
            inversions += 1
            net = instances[name][1]["QN"]
        chains.append((flops, inversions % 2))
    every = [name for name, (cell, _) in instances.items() if cell.startswith("SDFH")]
    listed = [name for flops, _ in chains for name in flops]
    if sorted(every) != sorted(listed):
        missing = set(every) - set(listed)
        raise SystemExit(f"scan: {len(missing)} scan flip-flops are on no chain, {len(listed) - len(set(listed))} on two; "
                         f"for example {sorted(missing)[:3]}")
    return chains


def bench(ports, chain_count, patterns, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, (direction, width) in sorted(ports.items()):
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    lines.append(f"  reg [{cycles - 1}:0] pattern [0:{chain_count - 1}];")
    lines.append("  integer cycle;")
    lines.append("  rfc_engine dut (" + ", ".join(f".{name}({name})" for name in sorted(ports)) + ");")
    lines.append("  initial begin")
    for name, (direction, width) in sorted(ports.items()):
        if direction == "input":
            lines.append(f"    {name} = 0;")
    for index, pattern in enumerate(patterns):
        lines.append(f"    pattern[{index}] = {cycles}'b{pattern[::-1]};")
    lines.append("    scan_en = 1;")
    lines.append("    rst_n = 1;")
    lines.append("    hresetn = 1;")
    half = SHIFT_PERIOD_NS / 2
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      $display(\"shift %0d %b\", cycle, scan_out);")
    for index in range(chain_count):
        lines.append(f"      scan_in[{index}] = pattern[{index}][cycle];")
    lines.append(f"      #{half} clk = 1; hclk = 1;")
    lines.append(f"      #{half} clk = 0; hclk = 0;")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="simulation models of the SRAM macros")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    instances, loads, _, ports = read_netlist(arguments.netlist)
    chains = trace(instances, loads, ports, arguments.chains)
    for index, (flops, inverted) in enumerate(chains):
        print(f"scan: chain {index}: {len(flops)} flip-flops, {'inverting' if inverted else 'not inverting'}")

    # the platform's models are written for the RVT cells; the other flavours behave the same
    netlist = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", Path(arguments.netlist).read_text())
    (out / "netlist.v").write_text(netlist)
    cycles = max(len(flops) for flops, _ in chains) + 64
    draw = random.Random(arguments.seed)
    patterns = ["".join(draw.choice("01") for _ in range(cycles)) for _ in chains]
    (out / "scan_shift_tb.v").write_text(bench(ports, arguments.chains, patterns, cycles))

    models = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog" / "stdcell"
    sources = [models / f"asap7sc7p5t_{name}_RVT_TT_201020.v" for name in CELL_LIBRARIES]
    sources += [models / "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
    compile_command = ["iverilog", "-g2012", "-o", str(out / "scan_shift.vvp"), "-s", "scan_shift_tb",
                       str(out / "scan_shift_tb.v"), str(out / "netlist.v"), *map(str, sources), *arguments.macros]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    (out / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        print(result.stderr[-2000:])
        raise SystemExit("scan: the netlist did not compile")
    result = subprocess.run(["vvp", "-n", str(out / "scan_shift.vvp")], capture_output=True, text=True)
    (out / "simulation.log").write_text(result.stdout + result.stderr)
    samples = {}
    for line in result.stdout.splitlines():
        match = re.match(r"shift (\d+) ([01xz]+)$", line)
        if match:
            samples[int(match.group(1))] = match.group(2)[::-1]
    if result.returncode or len(samples) != cycles:
        raise SystemExit(f"scan: the simulation gave {len(samples)} of {cycles} cycles (exit {result.returncode})")

    failures = 0
    for index, (flops, inverted) in enumerate(chains):
        length = len(flops)
        wrong = [cycle for cycle in range(length, cycles)
                 if samples[cycle][index] != str(int(patterns[index][cycle - length]) ^ inverted)]
        if wrong:
            failures += 1
            print(f"scan: chain {index} FAILS: {len(wrong)} of {cycles - length} bits differ, first at cycle {wrong[0]}")
        else:
            print(f"scan: chain {index} shifts {cycles - length} bits through {length} flip-flops as traced")
    if failures:
        raise SystemExit(f"scan: {failures} of {len(chains)} chains fail")
    print(f"scan: all {len(chains)} chains pass")


if __name__ == "__main__":
    sys.exit(main())
