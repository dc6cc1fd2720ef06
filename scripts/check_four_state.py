#!/usr/bin/env python3
"""Four-state simulation of a layout netlist from an unknown start: both resets are held for their
minimum lengths, then lookups and bus reads run, and no control output may be unknown from the end of
the minimum reset on."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CELL_LIBRARIES = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SIMPLE_RVT_TT_201020",
                  "SEQ_RVT_TT_220101"]
CORE_OUTPUTS = ["result_valid", "result_hit"]
FABRIC_OUTPUTS = ["ahb_hreadyout", "ahb_hresp", "irq"]
CORE_RESET_CYCLES = 12
FABRIC_RESET_CYCLES = 4
CORE_CYCLES = 1500
READS = [0x000, 0x004, 0x008, 0x038, 0x001, 0xFFC]


def ports_of(netlist):
    header = netlist[:netlist.index(";", netlist.index(";") + 1) + 20000]
    ports = {}
    for direction, width, name in re.findall(r"\b(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", header):
        size = 1
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            size = high - low + 1
        ports[name] = (direction, size)
    return ports


def bench(ports):
    lines = ["`timescale 1ns/1ps", "module four_state_tb;"]
    for name, (direction, width) in sorted(ports.items()):
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} [{width - 1}:0] {name};")
    lines.append("  integer cycle;")
    lines.append("  integer unknown;")
    lines.append("  integer results;")
    lines.append("  integer errors;")
    lines.append("  reg checking_core;")
    lines.append("  reg checking_fabric;")
    lines.append("  rfc_engine dut (" + ", ".join(f".{name}({name})" for name in sorted(ports)) + ");")
    lines.append("  always @(posedge clk) if (result_valid === 1) results = results + 1;")
    lines.append("  always @(posedge hclk) if (ahb_hresp === 1 && ahb_hreadyout === 1) errors = errors + 1;")
    lines.append("  always #0.5595 clk = ~clk;")
    lines.append("  always #1.25 hclk = ~hclk;")
    checks = [("clk", "checking_core", CORE_OUTPUTS), ("hclk", "checking_fabric", FABRIC_OUTPUTS)]
    for clock, flag, outputs in checks:
        lines.append(f"  always @(negedge {clock}) if ({flag}) begin")
        for output in outputs:
            lines.append(f"    if ($isunknown({output})) begin")
            lines.append(f"      unknown = unknown + 1;")
            lines.append(f"      $display(\"unknown {output} at %0t\", $time);")
            lines.append("    end")
        lines.append("  end")
    lines.append("  initial begin")
    for name, (direction, _) in sorted(ports.items()):
        if direction == "input":
            lines.append(f"    {name} = 0;")
    lines.append("    unknown = 0;")
    lines.append("    results = 0;")
    lines.append("    errors = 0;")
    lines.append("    checking_core = 0;")
    lines.append("    checking_fabric = 0;")
    lines.append("  end")

    # the resets at their minimum lengths, released on a falling edge
    lines.append("  initial begin")
    lines.append(f"    repeat ({CORE_RESET_CYCLES}) @(posedge clk);")
    lines.append("    checking_core = 1;")
    lines.append("    @(negedge clk) rst_n = 1;")
    lines.append("  end")
    lines.append("  initial begin")
    lines.append(f"    repeat ({FABRIC_RESET_CYCLES}) @(posedge hclk);")
    lines.append("    checking_fabric = 1;")
    lines.append("    @(negedge hclk) hresetn = 1;")
    for address in READS:
        size = 2 if address % 4 == 0 else 0
        lines.append("    @(negedge hclk);")
        lines.append(f"    ahb_hsel = 1; ahb_htrans = 2; ahb_hwrite = 0; ahb_hready = 1; ahb_hsize = {size}; "
                     f"ahb_haddr = 12'h{address:03x};")
        lines.append("    @(negedge hclk);")
        lines.append("    ahb_hsel = 0; ahb_htrans = 0;")
        lines.append("    repeat (2) @(negedge hclk);")
    lines.append("  end")

    # a lookup in most cycles once the core reset ends
    lines.append("  initial begin")
    lines.append(f"    repeat ({CORE_RESET_CYCLES + 1}) @(negedge clk);")
    lines.append(f"    for (cycle = 0; cycle < {CORE_CYCLES}; cycle = cycle + 1) begin")
    lines.append("      @(negedge clk);")
    lines.append("      lookup_valid = ($random % 4) != 0;")
    lines.append("      lookup_key = {$random, $random};")
    lines.append("      lookup_tag = $random;")
    lines.append("    end")
    lines.append("    $display(\"activity: %0d results, %0d error responses\", results, errors);")
    lines.append("    if (unknown == 0) $display(\"FOUR-STATE PASS\");")
    lines.append("    else $error(\"%0d unknown control outputs\", unknown);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="simulation models of the SRAM macros")
    parser.add_argument("--simulator", required=True, help="hook that runs a four-state simulation: TOP FILELIST LOG")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    netlist = Path(arguments.netlist).read_text()
    ports = ports_of(netlist)
    missing = [name for name in CORE_OUTPUTS + FABRIC_OUTPUTS if name not in ports]
    if missing:
        raise SystemExit(f"four-state: the netlist lacks {', '.join(missing)}")

    # the platform's models are written for the RVT cells; the other flavours behave the same
    (out / "netlist.v").write_text(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", netlist))
    (out / "four_state_tb.sv").write_text(bench(ports))
    models = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog" / "stdcell"
    files = [out / "four_state_tb.sv", out / "netlist.v"]
    files += [models / f"asap7sc7p5t_{name}.v" for name in CELL_LIBRARIES]
    files += [Path(macro).resolve() for macro in arguments.macros]
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))

    log = out / "simulation.log"
    result = subprocess.run([arguments.simulator, "four_state_tb", str(out / "files.f"), str(log)])
    text = log.read_text() if log.exists() else ""
    for line in text.splitlines():
        if line.startswith(("unknown ", "activity: ")):
            print(f"four-state: {line}")
    if result.returncode or "FOUR-STATE PASS" not in text:
        print(text[-1500:])
        raise SystemExit(f"four-state: FAIL (exit {result.returncode})")
    print(f"four-state: {', '.join(CORE_OUTPUTS + FABRIC_OUTPUTS)} known from the end of the minimum resets "
          f"over {CORE_CYCLES} core cycles with lookups and {len(READS)} bus reads")


if __name__ == "__main__":
    sys.exit(main())
