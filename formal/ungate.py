#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# with scan_en low a clock_gate only picks the edges on which its registers load, so each gated
# register block is clocked from clk under the gate's enable, which leaves the proof one clock
GATE = re.compile(
    r"\bclock_gate\s*(?:#\s*\([^;]*?\)\s*)?(?P<name>\w+)\s*\(\s*"
    r"\.clk\(clk\),\s*\.enable\((?P<enable>[^;]*?)\),\s*\.test_enable\(scan_en\),\s*"
    r"\.gated_clk\((?P<clock>\w+)(?:\[(?P<index>\w+)\])?\)\s*\);\n?",
    re.S,
)
# the frontend of the proof reads none of the design's own concurrent assertions, so they are dropped
PROPERTY = re.compile(r"\n[ \t]*\w+:\s*assert property\s*\(.*?\);\n", re.S)


def ungate(text, source):
    gates = list(GATE.finditer(text))
    instances = len(re.findall(r"\bclock_gate\b", text))
    if len(gates) != instances:
        sys.exit(f"ungate: {source}: {instances - len(gates)} clock_gate instances not on clk and scan_en")
    for gate in reversed(gates):
        text = text[:gate.start()] + text[gate.end():]

    for gate in gates:
        clock = re.escape(gate["clock"])
        edge = re.compile(r"@\(posedge %s%s\)" % (clock, r"\[(\d+)\]" if gate["index"] else ""))

        def enabled(match):
            enable = gate["enable"]
            if gate["index"]:
                enable = re.sub(r"\b%s\b" % gate["index"], match[1], enable)
            return "@(posedge clk) if (%s)" % " ".join(enable.split())

        text, blocks = edge.subn(enabled, text)
        if blocks == 0:
            sys.exit(f"ungate: {source}: no register block on {gate['clock']} of {gate['name']}")
        # a gated clock left anywhere but its declaration would still reach a register or a port
        for line in text.splitlines():
            if re.search(r"\b%s\b" % clock, line) and not re.match(r"\s*logic\b", line):
                sys.exit(f"ungate: {source}: {gate['clock']} still used: {line.strip()}")
        print(f"ungate: {source} {gate['name']}: register blocks {blocks}, enable {' '.join(gate['enable'].split())}")

    text = PROPERTY.sub("\n", text)
    for left in ("clock_gate", "assert property"):
        if left in text:
            sys.exit(f"ungate: {source}: '{left}' left after the rewrite")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("sources", nargs="+", type=Path)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    for source in arguments.sources:
        text = ungate(source.read_text(), source.name)
        (arguments.out / source.name).write_text(text)


if __name__ == "__main__":
    main()
