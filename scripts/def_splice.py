#!/usr/bin/env python3
"""Puts the wiring of the changed nets, routed on their own, back into the edited DEF of a metal-only change.

Compares the result with the base revision's final DEF: components, pins and special nets must be the same
text, no clock net's wiring may differ, and every net whose entry differs is counted as routed again.
"""
import argparse
import re
import sys


def sections(path):
    """section name -> text, and the NETS entries by net name"""
    text = open(path).read()
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;\n(.*?)^END \1\n", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    if "NETS" not in found or "COMPONENTS" not in found:
        sys.exit(f"def_splice: {path} has no NETS or COMPONENTS section")
    return text, found


def entries(body):
    nets = {}
    order = []
    current = []
    for line in body.splitlines(keepends=True):
        if not current and not line.lstrip().startswith("- "):
            sys.exit(f"def_splice: cannot read the net entry line '{line.strip()}'")
        current.append(line)
        if line.rstrip().endswith(";"):
            name = current[0].split()[1]
            nets[name] = "".join(current)
            order.append(name)
            current = []
    if current:
        sys.exit("def_splice: a net entry does not end")
    return nets, order


parser = argparse.ArgumentParser()
parser.add_argument("--edited", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--changed", required=True)
parser.add_argument("--base", required=True, help="the base revision's final DEF")
parser.add_argument("--out", required=True)
args = parser.parse_args()

changed = [line.strip() for line in open(args.changed) if line.strip()]
edited_text, edited = sections(args.edited)
_, routed = sections(args.routed)
edited_nets, order = entries(edited["NETS"])
routed_nets, _ = entries(routed["NETS"])

for name in changed:
    if name not in routed_nets:
        sys.exit(f"def_splice: changed net {name} is not in the routed DEF")
    if name not in edited_nets:
        sys.exit(f"def_splice: changed net {name} is not in the edited DEF")
    pins = re.findall(r"\( (\S+ \S+) \)", edited_nets[name].split("+")[0])
    if pins != re.findall(r"\( (\S+ \S+) \)", routed_nets[name].split("+")[0]):
        sys.exit(f"def_splice: changed net {name} has other pins in the routed DEF")
    if len(pins) > 1 and "ROUTED" not in routed_nets[name]:
        sys.exit(f"def_splice: changed net {name} was not routed")
    edited_nets[name] = routed_nets[name]

body = "".join(edited_nets[name] for name in order)
start = edited_text.index(edited["NETS"])
final = edited_text[:start] + body + edited_text[start + len(edited["NETS"]):]
with open(args.out, "w") as out:
    out.write(final)

# the result against the base revision
_, base = sections(args.base)
_, result = sections(args.out)
faults = []
for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
    if base.get(section) != result.get(section):
        faults.append(f"{section} differ from the base")
base_nets, _ = entries(base["NETS"])
result_nets, _ = entries(result["NETS"])
new = [name for name in result_nets if name not in base_nets]
gone = [name for name in base_nets if name not in result_nets]
differ = [name for name in result_nets if name in base_nets and result_nets[name] != base_nets[name]]
clocks = [name for name in differ if "+ USE CLOCK" in base_nets[name]]
if gone:
    faults.append(f"nets removed: {gone[:5]}")
if clocks:
    faults.append(f"clock nets with other wiring: {clocks[:5]}")
print(f"metal: {len(new)} new nets, {len(differ)} nets of the base with other wiring or pins, "
      f"{len(clocks)} of them clock nets; components, pins and special nets "
      f"{'as the base has them' if not faults else 'CHANGED'}")
print(f"metal: nets routed again: {', '.join(sorted(new + differ))}")
if faults:
    sys.exit("def_splice: " + "; ".join(faults))
