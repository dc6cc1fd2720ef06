#!/usr/bin/env python3
"""Copies the cones that a resynthesized netlist changed into the netlist of a routed database.

Gate and net names differ between two syntheses, so nets are paired by their values under the same
random patterns at the registers, macros and input ports, which keep their names.
"""
import argparse
import gzip
import hashlib
import os
import re

WIDTH = 4096
MASK = (1 << WIDTH) - 1
# a cut net must toggle in enough patterns that a chance match with another net is out of the question
MIN_ONES = 64
CLOCK_PINS = {"CLK", "clk"}


def read_liberty(paths):
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = direction = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(", line) or \
                        re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    sequential.add(cell)
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin, direction = match.group(1), None
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match:
                    direction = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin and direction == "output":
                    functions[cell][pin] = compile_function(match.group(1))
    return functions, sequential


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()&|']|\d", text)
    inputs = sorted({token for token in tokens if re.match(r"[A-Za-z_]", token)})
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    # Liberty binds ! and ' tightest, then * and ^, then +
    def expression():
        result = product()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {product()})"
        return result

    def product():
        result = factor()
        while peek() in ("*", "&", "^") or (peek() is not None and peek() not in ("+", "|", ")")):
            operator = take() if peek() in ("*", "&", "^") else "&"
            operator = "^" if operator == "^" else "&"
            result = f"({result} {operator} {factor()})"
        return result

    def factor():
        token = take()
        if token == "!":
            result = f"(M ^ {factor()})"
        elif token == "(":
            result = expression()
            if take() != ")":
                raise SystemExit(f"eco_patch: unbalanced function '{text}'")
        elif token in ("0", "1"):
            result = "0" if token == "0" else "M"
        elif re.match(r"[A-Za-z_]", token):
            result = f"v[{token!r}]"
        else:
            raise SystemExit(f"eco_patch: cannot read the function '{text}'")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    body = expression()
    if position[0] != len(tokens):
        raise SystemExit(f"eco_patch: cannot read the function '{text}'")
    return eval(f"lambda v, M: {body}"), inputs


class Netlist:
    def __init__(self):
        self.cells = {}      # name -> master
        self.pins = {}       # name -> {pin: net}
        self.ports = {}      # name -> (direction, net)
        self.driver = {}     # net -> (cell, pin) or ("", port)
        self.loads = {}      # net -> [(cell, pin)]

    def add_cell(self, name, master, pins):
        self.cells[name] = master
        self.pins[name] = pins

    def index(self, functions, sequential):
        for name, master in self.cells.items():
            outputs = functions.get(master, {})
            for pin, net in self.pins[name].items():
                if pin in outputs or (master in sequential or master not in functions) and is_output_pin(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, (direction, net) in self.ports.items():
            if direction == "input":
                self.driver[net] = ("", port)
            else:
                self.loads.setdefault(net, []).append(("", port))


OUTPUT_PINS = {"QN", "Q", "GCLK", "Y", "CON", "SN"}


def is_output_pin(master, pin):
    return pin in OUTPUT_PINS or pin.startswith("rd_out")


def read_dump(path):
    netlist = Netlist()
    current = None
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "I":
            current = fields[1]
            netlist.add_cell(current, fields[2], {})
        elif fields[0] == "P":
            netlist.pins[current][fields[1]] = fields[2]
        elif fields[0] == "T":
            netlist.ports[fields[1]] = (fields[2].lower(), fields[3])
    return netlist


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_verilog(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise SystemExit(f"eco_patch: no module {top} in {path}")
    body = module.group(1)
    netlist = Netlist()
    widths = {}
    for statement in split_statements(body):
        match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if match:
            direction, high, low, names = match.groups()
            for name in names.split(","):
                name = unescape(name)
                if high is None:
                    netlist.ports[name] = (direction, name)
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        netlist.ports[f"{name}[{bit}]"] = (direction, f"{name}[{bit}]")
                    widths[name] = (int(high), int(low))
            continue
        if re.match(r"(wire|reg|supply0|supply1|tri)\b", statement):
            continue
        if statement.startswith("assign"):
            raise SystemExit(f"eco_patch: {path} has an assign, which this reader does not take: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if not match:
            if statement.startswith("(") and not netlist.cells:
                continue
            raise SystemExit(f"eco_patch: cannot read '{statement[:80]}'")
        master, name, connections = match.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                parts = [part.strip() for part in value[1:-1].split(",")]
                for offset, part in enumerate(reversed(parts)):
                    pins[f"{pin}[{offset}]"] = net_name(part, widths)
            else:
                pins[pin] = net_name(value, widths)
        netlist.add_cell(unescape(name), master, pins)
    return netlist


def net_name(token, widths):
    token = token.strip()
    if token in ("1'b0", "1'h0"):
        return "<zero>"
    if token in ("1'b1", "1'h1"):
        return "<one>"
    if token.startswith("\\"):
        match = re.match(r"\\(\S+)\s*(\[\d+\])?$", token)
        return match.group(1) + (match.group(2) or "")
    if token in widths:
        raise SystemExit(f"eco_patch: a whole bus is connected to one pin: {token}")
    return token


def split_statements(body):
    # a statement ends at a semicolon outside an escaped name; escaped names end at white space
    statements = []
    current = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    return [statement for statement in statements if statement]


def register_key(name):
    # the $_... suffix tells how synthesis mapped the register, which a change of its enable can alter
    return re.sub(r"\$_\w+_$", "", name.replace("\\", ""))


def boundary_value(key, seed):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.blake2b(f"{seed}:{counter}:{key}".encode(), digest_size=64).digest()
        counter += 1
    return int.from_bytes(digest[:WIDTH // 8], "little")


def simulate(netlist, functions, sequential, seed):
    values = {"<zero>": 0, "<one>": MASK}
    for net, (cell, pin) in netlist.driver.items():
        if cell == "":
            values[net] = boundary_value(f"port:{pin}", seed)
        elif netlist.cells[cell] in sequential or netlist.cells[cell] not in functions:
            values[net] = boundary_value(f"cell:{register_key(cell)}:{pin}", seed)

    def value(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top not in netlist.driver:
                values[top] = boundary_value(f"undriven:{top}", seed)
                stack.pop()
                continue
            cell, pin = netlist.driver[top]
            function, inputs = functions[netlist.cells[cell]][pin]
            pins = netlist.pins[cell]
            missing = [pins[name] for name in inputs if pins.get(name) not in values and name in pins]
            if missing:
                stack.extend(missing)
                continue
            arguments = {name: values[pins[name]] if name in pins else 0 for name in inputs}
            values[top] = function(arguments, MASK) & MASK
            stack.pop()
        return values[net]

    for net in list(netlist.driver) + list(netlist.loads):
        value(net)
    return values


def is_spare(cell):
    """spare islands have inputs tied low that no synthesis of the RTL holds, so the patch never reads them"""
    return cell.startswith("spare_")


def endpoints(netlist, functions, sequential):
    """(key, net) of every register, macro and clock gate input but the clock, and of every output port"""
    found = {}
    for cell, master in netlist.cells.items():
        if master in functions and master not in sequential or is_spare(cell):
            continue
        for pin, net in netlist.pins[cell].items():
            if pin in CLOCK_PINS or is_output_pin(master, pin) or pin in ("SI", "SE") and master.startswith("SDF"):
                continue
            found[(register_key(cell), pin)] = net
    for port, (direction, net) in netlist.ports.items():
        if direction == "output":
            found[("", port)] = net
    return found


REPEATER = re.compile(r"^(BUF|HB)")


def through_repeaters(netlist, net):
    """the net before any buffers that drive it"""
    for _ in range(64):
        driver = netlist.driver.get(net)
        if not driver or not driver[0] or not REPEATER.match(netlist.cells[driver[0]]):
            return net
        net = netlist.pins[driver[0]]["A"]
    raise SystemExit(f"eco_patch: a chain of over 64 buffers ends at {net}")


def select_net(netlist, register, reset_port):
    """The net that carries a loop's select, found by name: the input of the reset gate at the D pin of the register
    that the RTL loads with the select alone (AND2 of the reset and the select, buffers allowed on either side)."""
    cells = [cell for cell in netlist.cells if register_key(cell) == register]
    if len(cells) != 1:
        raise SystemExit(f"eco_patch: {len(cells)} registers named {register}")
    driver = netlist.driver.get(through_repeaters(netlist, netlist.pins[cells[0]].get("D")))
    if not driver or not driver[0] or not netlist.cells[driver[0]].startswith("AND2x"):
        raise SystemExit(f"eco_patch: {register} D is not driven by a reset gate (AND2): {driver}")
    inputs = [netlist.pins[driver[0]][pin] for pin in ("A", "B")]
    resets = [net for net in inputs if netlist.driver.get(through_repeaters(netlist, net)) == ("", reset_port)]
    if len(resets) != 1:
        raise SystemExit(f"eco_patch: the reset gate of {register} takes {len(resets)} nets from {reset_port}")
    return next(net for net in inputs if net not in resets)


def fan_in(netlist, net, functions, sequential):
    """the nets of the combinational cone that ends at a net, the net included"""
    cone = set()
    stack = [net]
    while stack:
        top = stack.pop()
        if top in cone:
            continue
        cone.add(top)
        driver = netlist.driver.get(top)
        if not driver or not driver[0]:
            continue
        master = netlist.cells[driver[0]]
        if master in sequential or master not in functions:
            continue
        stack += [input_net for pin, input_net in netlist.pins[driver[0]].items() if pin not in functions[master]]
    return cone


def compare_tree(netlist, prefixes, functions, sequential):
    """The nets that are functions of the compare registers alone (the row compares and the any-match tree), and
    the gates that drive them."""
    pure = {"<zero>": None, "<one>": None}

    def is_pure(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in pure:
                stack.pop()
                continue
            driver = netlist.driver.get(top)
            if not driver or not driver[0]:
                pure[top] = False
                stack.pop()
                continue
            cell, pin = driver
            master = netlist.cells[cell]
            if master in sequential or master not in functions:
                pure[top] = register_key(cell).startswith(prefixes)
                stack.pop()
                continue
            inputs = [input_net for input_pin, input_net in netlist.pins[cell].items() if input_pin not in functions[master]]
            missing = [input_net for input_net in inputs if input_net not in pure]
            if missing:
                stack += missing
                continue
            flags = [pure[input_net] for input_net in inputs]
            pure[top] = all(flag is not False for flag in flags) and any(flag for flag in flags)
            stack.pop()
        return pure[net]

    nets = {net for net in netlist.driver if is_pure(net)}
    cells = {netlist.driver[net][0] for net in nets if netlist.driver[net][0]
             and netlist.cells[netlist.driver[net][0]] in functions
             and netlist.cells[netlist.driver[net][0]] not in sequential}
    return nets, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the database's netlist, dumped by flow/eco.tcl")
    parser.add_argument("--netlist", required=True, help="the resynthesized netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--inserted", default="scan_out", help="output ports that only the layout drives")
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--select-last", default="",
                        help="ENDPOINT:REGISTER: rebuild the endpoint's cone with the loop's select, the net that "
                             "REGISTER's reset gate takes, entering at its last gate")
    parser.add_argument("--compare-registers", default="",
                        help="comma-separated name prefixes of the registers whose functions alone form the compare "
                             "tree, which the patch must not copy")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    libs = []
    for vt in ("LVT", "RVT", "SLVT"):
        libs += [f"{lib_dir}/asap7sc7p5t_{group}_{vt}_SS_nldm_{date}" for group, date in
                 (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                  ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib"))]
    functions, sequential = read_liberty(libs)

    base = read_dump(args.base)
    new = read_verilog(args.netlist, args.top)
    for netlist in (base, new):
        netlist.index(functions, sequential)
    base_values = simulate(base, functions, sequential, args.seed)
    new_values = simulate(new, functions, sequential, args.seed)

    # database nets by value; clock nets and nets on ports are taken last
    by_value = {}
    for net, value in base_values.items():
        if net.startswith("<") or is_spare(base.driver.get(net, ("", ""))[0]):
            continue
        by_value.setdefault(value, []).append(net)

    def rank(net):
        on_port = any(cell == "" for cell, _ in base.loads.get(net, [])) or base.driver.get(net, ("x", ""))[0] == ""
        return (on_port, len(base.loads.get(net, [])), net)

    def usable(value):
        ones = bin(value).count("1")
        return MIN_ONES <= ones <= WIDTH - MIN_ONES

    base_cells_by_key = {}
    for cell in base.cells:
        if not is_spare(cell):
            base_cells_by_key.setdefault(register_key(cell), cell)

    base_ends = endpoints(base, functions, sequential)
    new_ends = endpoints(new, functions, sequential)
    inserted = tuple(args.inserted.split(","))

    changed = []
    new_registers = []
    for key, net in sorted(new_ends.items()):
        cell, pin = key
        if cell == "" and pin.startswith(inserted):
            continue
        if key not in base_ends:
            if cell and cell not in base_cells_by_key:
                changed.append(key)
                continue
            raise SystemExit(f"eco_patch: {cell or 'port'} {pin} is in the new netlist only")
        if base_values[base_ends[key]] != new_values[net]:
            changed.append(key)
    for key in base_ends:
        if key not in new_ends and not (key[0] == "" and key[1].startswith(inserted)):
            raise SystemExit(f"eco_patch: {key[0] or 'port'} {key[1]} is in the database only")

    new_cell_of_key = {register_key(cell): cell for cell in new.cells}
    lines = []
    created = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"eco_{kind}_{counter[0]}"

    register_nets = {}
    copied = set()
    created_early = {}
    base_late = set()

    def add_register(new_cell):
        if new_cell in register_nets:
            return
        master = new.cells[new_cell]
        match = re.match(r"DFFHQNx([123])_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            raise SystemExit(f"eco_patch: new register {new_cell} is a {master}, which has no scan twin")
        net = fresh("net")
        register_nets[new_cell] = net
        new_registers.append((new_cell, master))
        # the database escapes the brackets in a flattened name
        name = new_cell.replace("[", "\\[").replace("]", "\\]")
        lines.append(f"register\t{name}\tSDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}\t{net}\t{clock_source(new_cell)}")

    def clock_source(new_cell):
        """the clock gate or port that clocks a new register in the patched synthesis"""
        clock_net = new.pins[new_cell].get("CLK")
        driver = new.driver.get(clock_net)
        if driver is None:
            raise SystemExit(f"eco_patch: the clock of new register {new_cell} has no driver")
        cell, pin = driver
        if cell == "":
            return f"port:{pin}"
        if new.cells[cell].startswith("ICG") and pin == "GCLK":
            base_gates = {name.replace("\\", "") for name in base.cells}
            if cell.replace("\\", "") not in base_gates:
                raise SystemExit(f"eco_patch: new register {new_cell} is behind clock gate {cell}, which the base lacks")
            return f"gate:{cell.replace(chr(92), '')}"
        raise SystemExit(f"eco_patch: the clock of new register {new_cell} comes from {cell}/{pin}")

    def resolve(net, early=False):
        """a reference for a net of the new netlist; early: the net does not depend on the compare tree, and is
        paired by value only with a database net that does not either (the any-match term is 0 in every random
        pattern, so a net behind it can share the value of one without it)"""
        cache = created_early if early else created
        if net in cache:
            return cache[net]
        if net.startswith("<"):
            early = False
            cache = created
        if net == "<zero>" or net == "<one>":
            cell = fresh("cell")
            result = fresh("net")
            lines.append(f"cell\t{cell}\t{'TIELOx1_ASAP7_75t_R' if net == '<zero>' else 'TIEHIx1_ASAP7_75t_R'}")
            lines.append(f"connect\t{cell}\t{'L' if net == '<zero>' else 'H'}\tnew:{result}")
            cache[net] = f"new:{result}"
            return cache[net]
        value = new_values[net]
        driver = new.driver.get(net)
        if driver and driver[0] and (new.cells[driver[0]] in sequential or new.cells[driver[0]] not in functions):
            cell, pin = driver
            key = register_key(cell)
            if key in base_cells_by_key:
                base_cell = base_cells_by_key[key]
                base_net = base.pins[base_cell].get(pin)
                if base_net is None:
                    raise SystemExit(f"eco_patch: {base_cell}/{pin} is unconnected in the database")
                cache[net] = f"old:{base_net}"
            else:
                add_register(cell)
                cache[net] = f"new:{register_nets[cell]}"
            return cache[net]
        candidates = [b for b in by_value.get(value, []) if not early or b not in base_late]
        inverse_candidates = [b for b in by_value.get(MASK ^ value, []) if not early or b not in base_late]
        if usable(value) and candidates:
            cache[net] = f"old:{min(candidates, key=rank)}"
            return cache[net]
        if usable(value) and inverse_candidates:
            source = min(inverse_candidates, key=rank)
            cell = fresh("cell")
            result = fresh("net")
            lines.append(f"cell\t{cell}\tINVx2_ASAP7_75t_R")
            lines.append(f"connect\t{cell}\tA\told:{source}")
            lines.append(f"connect\t{cell}\tY\tnew:{result}")
            cache[net] = f"new:{result}"
            return cache[net]
        if driver is None or driver[0] == "":
            if driver and driver[0] == "" and f"{driver[1]}" in base.ports:
                cache[net] = f"old:{base.ports[driver[1]][1]}"
                return cache[net]
            raise SystemExit(f"eco_patch: net {net} of the new netlist has no counterpart and no gate")
        gate, out_pin = driver
        copied.add(gate)
        cell = fresh("cell")
        result = fresh("net")
        cache[net] = f"new:{result}"
        connections = []
        for pin, input_net in new.pins[gate].items():
            if pin == out_pin:
                continue
            if new.driver.get(input_net) == (gate, pin):
                raise SystemExit(f"eco_patch: {gate} has a second output {pin}, which this patch does not copy")
            connections.append((pin, resolve(input_net, early)))
        lines.append(f"cell\t{cell}\t{new.cells[gate]}")
        for pin, reference in connections:
            lines.append(f"connect\t{cell}\t{pin}\t{reference}")
        lines.append(f"connect\t{cell}\t{out_pin}\tnew:{result}")
        return cache[net]

    def gate_cell(master, inputs):
        """a new gate on resolved inputs; returns its output reference"""
        cell = fresh("cell")
        result = fresh("net")
        lines.append(f"cell\t{cell}\t{master}")
        for pin, reference in inputs:
            lines.append(f"connect\t{cell}\t{pin}\t{reference}")
        lines.append(f"connect\t{cell}\tY\tnew:{result}")
        return f"new:{result}"

    def select_last(net, select_register):
        """The endpoint's cone as select ? F1 : F0. The any-match term enters the cone at one net, the frontier of
        the compare tree; it is 0 in every random pattern, so its value there stands for the select's 1 (no match:
        an allocation or a load) and its complement for 0. F1 and F0 are the cone copied with the frontier tied
        to those constants, from the early signals alone; the select comes from the database by name."""
        cone = fan_in(new, net, functions, sequential)
        def outputs(cell):
            return [out for out_pin, out in new.pins[cell].items() if new.driver.get(out) == (cell, out_pin)]

        frontier = sorted(n for n in cone if n in tree_nets and any(
            load_cell and new.cells[load_cell] in functions and new.cells[load_cell] not in sequential
            and any(out in cone and out not in tree_nets for out in outputs(load_cell))
            for load_cell, _ in new.loads.get(n, [])))
        if len(frontier) != 1:
            raise SystemExit(f"eco_patch: the compare tree enters the cone of {net} at {len(frontier)} nets: "
                             f"{', '.join(frontier[:5])}")
        frontier = frontier[0]
        constant = new_values[frontier]
        if constant not in (0, MASK):
            raise SystemExit(f"eco_patch: the compare tree's net {frontier} toggles under the random patterns")
        late_flags = {}

        def is_late(n):
            stack = [n]
            while stack:
                top = stack[-1]
                if top in late_flags:
                    stack.pop()
                    continue
                driver = new.driver.get(top)
                if top == frontier:
                    late_flags[top] = True
                elif top in tree_nets or not driver or not driver[0] or new.cells[driver[0]] in sequential \
                        or new.cells[driver[0]] not in functions:
                    late_flags[top] = False
                else:
                    inputs = [i for p, i in new.pins[driver[0]].items()
                              if p not in functions[new.cells[driver[0]]] and i in cone]
                    missing = [i for i in inputs if i not in late_flags]
                    if missing:
                        stack += missing
                        continue
                    late_flags[top] = any(late_flags[i] for i in inputs)
                stack.pop()
            return late_flags[n]

        late = {n for n in cone if is_late(n)}

        forced_values = {}

        def forced_value(n, side):
            if n not in late:
                return new_values[n]
            if (n, side) in forced_values:
                return forced_values[(n, side)]
            if n == frontier:
                value = constant if side else MASK ^ constant
            else:
                gate, out_pin = new.driver[n]
                function, inputs = functions[new.cells[gate]][out_pin]
                pins = new.pins[gate]
                value = function({name: forced_value(pins[name], side) if name in pins else 0 for name in inputs},
                                 MASK) & MASK
            forced_values[(n, side)] = value
            return value

        forced_created = {}

        def resolve_forced(n, side):
            if n not in late:
                return resolve(n, early=True)
            if (n, side) in forced_created:
                return forced_created[(n, side)]
            if n == frontier:
                reference = resolve("<one>" if (constant if side else MASK ^ constant) else "<zero>")
            else:
                gate, out_pin = new.driver[n]
                copied.add(gate)
                inputs = [(pin, resolve_forced(input_net, side)) for pin, input_net in new.pins[gate].items()
                          if pin != out_pin]
                cell = fresh("cell")
                result = fresh("net")
                lines.append(f"cell\t{cell}\t{new.cells[gate]}")
                for pin, reference in inputs:
                    lines.append(f"connect\t{cell}\t{pin}\t{reference}")
                lines.append(f"connect\t{cell}\t{out_pin}\tnew:{result}")
                reference = f"new:{result}"
            forced_created[(n, side)] = reference
            return reference

        one, zero = resolve_forced(net, 1), resolve_forced(net, 0)
        select = f"old:{select_net(base, select_register, args.reset)}"
        if forced_value(net, 1) & ~forced_value(net, 0) & MASK == 0:
            # F1 implies F0 in every pattern: select ? F1 : F0 is F0 & (F1 | ~select), one AOI21 on the inverses
            final = gate_cell("AOI21x1_ASAP7_75t_R", [("A1", select), ("A2", gate_cell("INVx1_ASAP7_75t_R", [("A", one)])),
                                                      ("B", gate_cell("INVx1_ASAP7_75t_R", [("A", zero)]))])
            form = "AOI21 of the select and the inverted cofactors (F1 implies F0 in every pattern)"
        else:
            inverse = gate_cell("INVx1_ASAP7_75t_R", [("A", select)])
            final = gate_cell("AO22x1_ASAP7_75t_R", [("A1", select), ("A2", one), ("B1", inverse), ("B2", zero)])
            form = "AO22 of the select, its inverse and the cofactors"
        late_gates = len({new.driver[n][0] for n in late if n != frontier})
        print(f"eco_patch: {net} rebuilt with the select last: compare tree enters at {frontier} (constant "
              f"{'1' if constant else '0'}), {late_gates} gates behind it copied for each cofactor, select "
              f"{select[4:]} from {select_register}'s reset gate, final gate {form}")
        return final

    tree_nets, tree_cells = set(), set()
    if args.compare_registers:
        tree_nets, tree_cells = compare_tree(new, tuple(args.compare_registers.split(",")), functions, sequential)
    if args.select_last:
        # database nets behind the database's compare tree, which an early net of a rebuilt cone never takes
        base_tree, _ = compare_tree(base, tuple(args.compare_registers.split(",")), functions, sequential)
        pending = list(base_tree)
        while pending:
            net = pending.pop()
            if net in base_late:
                continue
            base_late.add(net)
            for cell, _ in base.loads.get(net, []):
                master = base.cells.get(cell, "")
                if not cell or master in sequential or master not in functions:
                    continue
                pending += [out for pin, out in base.pins[cell].items() if pin in functions[master]]
    select_endpoint, _, select_register = args.select_last.partition(":")
    if args.select_last and not (select_endpoint and select_register and args.compare_registers):
        raise SystemExit("eco_patch: --select-last takes ENDPOINT:REGISTER and needs --compare-registers")

    rewires = []
    for key in changed:
        cell, pin = key
        net = new_ends[key]
        if cell == select_endpoint and pin == "D":
            rewires.append(f"rewire\t{base_cells_by_key[cell]}\t{pin}\t{select_last(net, select_register)}")
            continue
        if cell and cell not in base_cells_by_key:
            add_register(new_cell_of_key[cell])
            name = new_cell_of_key[cell].replace("[", "\\[").replace("]", "\\]")
            rewires.append(f"register_input\t{name}\t{pin}\t{resolve(net)}")
            continue
        reference = resolve(net)
        if cell:
            rewires.append(f"rewire\t{base_cells_by_key[cell]}\t{pin}\t{reference}")
        else:
            # an output port keeps its port buffer: the buffer's input takes the new cone
            port_net = base.ports[pin][1]
            driver = base.driver.get(port_net)
            master = base.cells.get(driver[0], "") if driver and driver[0] else ""
            if master.startswith("BUF") and len(base.loads.get(port_net, [])) == 1:
                rewires.append(f"rewire\t{driver[0]}\tA\t{reference}")
            else:
                rewires.append(f"rewire_port\t{pin}\t{reference}")
    lines += rewires

    if args.compare_registers:
        if not tree_cells:
            raise SystemExit(f"eco_patch: no gate is a function of the registers {args.compare_registers} alone")
        copied_tree = sorted(copied & tree_cells)
        print(f"eco_patch: {len(copied)} gates of the new netlist copied, {len(copied_tree)} of them in the compare "
              f"tree ({len(tree_cells)} gates)")
        if copied_tree:
            raise SystemExit(f"eco_patch: the patch copies {len(copied_tree)} gates of the compare tree: "
                             f"{', '.join(copied_tree[:5])}")
    if select_endpoint and (select_endpoint, "D") not in changed:
        raise SystemExit(f"eco_patch: {select_endpoint} D is not among the changed endpoints")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    cells = sum(1 for line in lines if line.startswith(("cell\t", "register\t")))
    names = ", ".join(f"{cell or 'port'} {pin}" for cell, pin in changed)
    print(f"eco_patch: {len(changed)} endpoints changed ({names})")
    print(f"eco_patch: {cells} cells to add, {len(new_registers)} of them registers, {len(rewires)} pins rewired")


if __name__ == "__main__":
    main()
