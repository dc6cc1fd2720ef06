#!/usr/bin/env python3
"""Writes the RTL reference, a scan-free copy of a netlist and the eqcheck job that compares them."""
import argparse
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--gatesyn", default="gatesyn")
parser.add_argument("--threads", default="8")
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--stages", required=True)
parser.add_argument("--macros", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--budget", default="3600")
parser.add_argument("rtl", nargs="+")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
libs = []
for vt in ("LVT", "RVT", "SLVT"):
    libs += [f"{platform}/asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
             f"{platform}/asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
             f"{platform}/asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
             f"{platform}/asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
             f"{platform}/asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"]
libs += [f"{platform}/{macro}.lib" for macro in args.macros.split()]

# eqcheck wants its inputs one folder below where it runs, and no links on the way
out = os.path.realpath(args.out)
inputs = os.path.join(out, "in")
os.makedirs(inputs, exist_ok=True)

# reference without the scan outputs, which the RTL ties low and the netlist drives from the chains
reference = [args.gatesyn, "ref", "--top", args.top, "--threads", args.threads,
             "-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "ref.findings"),
             "--remove-port", "scan_out"]
for lib in libs:
    reference += ["--lib", lib]
subprocess.run(reference + [os.path.realpath(path) for path in args.rtl], check=True)

text = open(args.netlist).read()
header = re.search(r"module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"equivalence_job: no module {args.top} in {args.netlist}")
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(f"equivalence_job: {args.netlist} has no port scan_out")
ports.remove("scan_out")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit(f"equivalence_job: the declaration of scan_out was not found once in {args.netlist}")
open(os.path.join(inputs, "net.v"), "w").write(text)

shutil.copytree(args.stages, os.path.join(inputs, "stages"), dirs_exist_ok=True)

findings = open(os.path.join(inputs, "ref.findings")).read()
golden_x = "dont_care" if re.search(r"^(x|undriven|full_case|parallel_case)\b", findings, re.M) else "free"

quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: {quoted(libs)}
mode: replace
golden_x: {golden_x}
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {{scan_en: 0}}
hints: ['in/stages']
threads: {args.threads}
budget_wall_s: {args.budget}
report_json: 'report.json'
"""
open(os.path.join(out, "job.yaml"), "w").write(job)
print(f"equivalence_job: {out}/job.yaml, golden_x {golden_x}")
