import argparse
import re
import sys

parser = argparse.ArgumentParser(description="top module chip holding one block instance, every port passed through")
parser.add_argument("--netlist", required=True)
parser.add_argument("--block", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
start = text.find(f"module {args.block}")
if start < 0:
    sys.exit(f"no module {args.block} in {args.netlist}")
header = text[start:text.index("endmodule", start)]
ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", header, re.M)
if not ports:
    sys.exit(f"no ports found in {args.netlist}")

lines = ["module chip (" + ", ".join(name for _, _, name in ports) + ");"]
for direction, width, name in ports:
    lines.append(f"  {direction} {width or ''}{name};")
lines.append(f"  {args.block} u_block (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
lines.append("endmodule")
with open(args.out, "w") as stream:
    stream.write("\n".join(lines) + "\n")
