#!/usr/bin/env python3
"""A bad input for the ECO patch's compare-tree check: a copy of the patched netlist in which the two-input gate that
takes the compare tree's output into an endpoint's cone computes another function (AND, OR, NAND or NOR), chosen so
that its output is constant under the random patterns and differs from the gate's own. The compare tree's output is
constant there too, with either polarity, so the new output pairs with no database net by value, a patch of this
netlist copies the compare tree behind it, and the check must stop the patch."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import eco_patch  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--endpoint", required=True, help="register whose D cone is broken")
parser.add_argument("--compare-registers", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
libs = []
for vt in ("LVT", "RVT", "SLVT"):
    libs += [f"{lib_dir}/asap7sc7p5t_{group}_{vt}_SS_nldm_{date}" for group, date in
             (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
              ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib"))]
functions, sequential = eco_patch.read_liberty(libs)
netlist = eco_patch.read_verilog(args.netlist, "rfc_engine")
netlist.index(functions, sequential)
tree_nets, _ = eco_patch.compare_tree(netlist, tuple(args.compare_registers.split(",")), functions, sequential)
cells = [cell for cell in netlist.cells if eco_patch.register_key(cell) == args.endpoint]
if len(cells) != 1:
    sys.exit(f"break_select: {len(cells)} registers named {args.endpoint}")
cone = eco_patch.fan_in(netlist, netlist.pins[cells[0]]["D"], functions, sequential)
values = eco_patch.simulate(netlist, functions, sequential, "eco")
mask = eco_patch.MASK
for net in sorted(cone & tree_nets):
    for cell, _ in netlist.loads.get(net, []):
        master = netlist.cells.get(cell, "")
        match = re.match(r"^(AND|OR|NAND|NOR)2x\d+_ASAP7_75t_(R|L|SL)$", master)
        outputs = [out for out in netlist.pins[cell].values() if netlist.driver.get(out, ("", ""))[0] == cell]
        if not match or not outputs or outputs[0] in tree_nets or outputs[0] not in cone:
            continue
        pins = {pin: values[input_net] for pin, input_net in netlist.pins[cell].items() if pin in ("A", "B")}
        swapped = None
        for kind in ("AND", "OR", "NAND", "NOR"):
            candidate = f"{kind}2x2_ASAP7_75t_{match.group(2)}"
            if kind == match.group(1) or candidate not in functions:
                continue
            function, inputs = functions[candidate]["Y"]
            value = function({name: pins[name] for name in inputs}, mask) & mask
            if value in (0, mask) and value != values[outputs[0]]:
                swapped = candidate
                break
        if swapped is None:
            continue
        text = open(args.netlist).read()
        pattern = re.compile(r"\b" + re.escape(master) + r"(\s+\\?" + re.escape(cell) + r"\s)")
        text, count = pattern.subn(swapped + r"\1", text)
        if count != 1:
            sys.exit(f"break_select: {cell} found {count} times")
        open(args.out, "w").write(text)
        print(f"break_select: {cell} ({master}, taking {net} of the compare tree) made a {swapped} in {args.out}")
        sys.exit(0)
sys.exit("break_select: no two-input AND, OR, NAND or NOR gate takes the compare tree into the cone")
