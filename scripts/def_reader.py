"""DEF and LEF reading for the spare-cell checks: placement, connectivity and a trace back through the clock tree."""
import os
import re

CELL_LEF = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef", "asap7sc7p5t_28_R_1x_220121a.lef")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CLOCK_PORTS = ("clk", "hclk")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
SWAPPED = {"E", "W", "FE", "FW"}


class LayoutError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def cell_type(master):
    return THRESHOLD.sub("", master)


def read_lef(path=CELL_LEF):
    """Size and pin directions of every macro, keyed by the cell type without its threshold suffix."""
    if not os.path.isfile(path):
        raise LayoutError(f"no cell LEF at {path}")
    cells = {}
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            macro = {"size": None, "pins": {}}
            cells[cell_type(words[1])] = macro
            pin = None
        elif macro is None:
            continue
        elif words[0] == "PIN" and len(words) > 1:
            pin = words[1]
            macro["pins"][pin] = ""
        elif words[0] == "DIRECTION" and pin:
            macro["pins"][pin] = words[1]
        elif words[0] == "SIZE" and pin is None and len(words) >= 4:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    if not cells:
        raise LayoutError(f"no MACRO in {path}")
    return cells


def statements(lines):
    """Statements of one DEF section, as token lists, each ending at its semicolon."""
    tokens = []
    for line in lines:
        words = line.split()
        if words[:1] == ["END"] and not tokens:
            return
        tokens.extend(words)
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []
        elif tokens and tokens[-1].endswith(";"):
            tokens[-1] = tokens[-1][:-1]
            yield tokens
            tokens = []
    raise LayoutError("DEF ends inside a section")


def read_components(lines, design):
    for tokens in statements(lines):
        if tokens[0] != "-" or len(tokens) < 3:
            raise LayoutError(f"unparsed component: {' '.join(tokens[:8])}")
        status, x, y, orient = "UNPLACED", None, None, None
        for index, word in enumerate(tokens):
            if word in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                try:
                    x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                except (IndexError, ValueError):
                    raise LayoutError(f"unparsed placement: {' '.join(tokens[:12])}")
                status = word
                break
        design["components"][tokens[1]] = {"master": tokens[2], "status": status, "x": x, "y": y, "orient": orient}


def read_pins(lines, design):
    for tokens in statements(lines):
        if tokens[0] != "-":
            raise LayoutError(f"unparsed pin: {' '.join(tokens[:8])}")
        direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else ""
        design["ports"][tokens[1]] = direction


def read_nets(lines, design):
    # only the connections before the first option are read; the routing after them is skipped line by line
    count = 0
    net = None
    skipping = False
    for line in lines:
        if skipping:
            skipping = not line.rstrip().endswith(";")
            continue
        words = line.split()
        if not words:
            continue
        if net is None:
            if words[0] == "END":
                return count
            if words[0] != "-" or len(words) < 2:
                raise LayoutError(f"unparsed net: {line.strip()[:80]}")
            net = words[1]
            connections = design["nets"][net] = []
            count += 1
            words = words[2:]

        index = 0
        while index < len(words):
            if words[index] in (";", "+"):
                break
            if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                raise LayoutError(f"unparsed connection in net {net}: {' '.join(words[index:index + 6])}")
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        else:
            continue

        for connection in connections:
            if connection[0] == "*":
                continue
            if connection in design["pin_net"]:
                raise LayoutError(f"{' '.join(connection)} is on nets {design['pin_net'][connection]} and {net}")
            design["pin_net"][connection] = net
        skipping = not line.rstrip().endswith(";")
        net = None
    raise LayoutError("DEF ends inside NETS")


def read_def(path):
    if not os.path.isfile(path):
        raise LayoutError(f"no DEF at {path}")
    design = {"units": None, "components": {}, "ports": {}, "nets": {}, "pin_net": {}}
    counts = {}
    lines = open(path)
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            design["units"] = int(words[3])
        elif words[0] == "COMPONENTS":
            counts["COMPONENTS"] = int(words[1])
            read_components(lines, design)
        elif words[0] == "PINS":
            counts["PINS"] = int(words[1])
            read_pins(lines, design)
        elif words[0] == "NETS":
            counts["NETS"] = int(words[1])
            counts["NETS read"] = read_nets(lines, design)
    lines.close()

    if not design["units"]:
        raise LayoutError("DEF has no UNITS DISTANCE MICRONS")
    for section, key in (("COMPONENTS", "components"), ("PINS", "ports")):
        if section not in counts:
            raise LayoutError(f"DEF has no {section} section")
        if counts[section] != len(design[key]):
            raise LayoutError(f"DEF {section} declares {counts[section]} but holds {len(design[key])}")
    if "NETS" not in counts:
        raise LayoutError("DEF has no NETS section")
    if counts["NETS"] != counts["NETS read"]:
        raise LayoutError(f"DEF NETS declares {counts['NETS']} but holds {counts['NETS read']}")
    return design


def outline(design, cells, name):
    """Rectangle of a placed component in um: (x0, y0, x1, y1)."""
    component = design["components"][name]
    if component["x"] is None:
        raise LayoutError(f"{unescape(name)} is not placed")
    cell = cells.get(cell_type(component["master"]))
    if cell is None or cell["size"] is None:
        raise LayoutError(f"no LEF size for {component['master']}")
    width, height = cell["size"]
    if component["orient"] in SWAPPED:
        width, height = height, width
    x, y = component["x"] / design["units"], component["y"] / design["units"]
    return (x, y, x + width, y + height)


def driver(design, cells, net):
    """The one driver of a net: ("PIN", port) for an input port, else (instance, pin) of an output."""
    found = []
    for instance, pin in design["nets"].get(net, []):
        if instance == "PIN":
            if design["ports"].get(pin) == "INPUT":
                found.append((instance, pin))
            continue
        component = design["components"].get(instance)
        cell = cells.get(cell_type(component["master"])) if component else None
        if cell and cell["pins"].get(pin) == "OUTPUT":
            found.append((instance, pin))
    if len(found) != 1:
        return None, f"net {unescape(net)} has {len(found)} drivers"
    return found[0], ""


def trace_back(design, cells, instance, pin, through, limit=64):
    """Follow a pin back through the cells that through names (cell type pattern and the input pin to go on from)
    to the first other driver. Returns that driver as (instance, pin) or ("PIN", port), the cell types passed, and
    an empty reason; or None, the cell types passed and the reason the trace stopped."""
    passed = []
    for _ in range(limit):
        net = design["pin_net"].get((instance, pin))
        if net is None:
            return None, passed, f"{unescape(instance)}/{pin} is not connected"
        source, reason = driver(design, cells, net)
        if source is None:
            return None, passed, reason
        if source[0] == "PIN":
            return source, passed, ""
        kind = cell_type(design["components"][source[0]]["master"])
        step = next((input_pin for pattern, input_pin in through if pattern.match(kind)), None)
        if step is None:
            return source, passed, ""
        passed.append(kind)
        instance, pin = source[0], step
    return None, passed, f"trace longer than {limit} cells"


def trace_clock(design, cells, instance, pin="CLK"):
    """The clock port (clk or hclk) that reaches a register's clock pin, or None and the reason."""
    source, _, reason = trace_back(design, cells, instance, pin, [(REPEATER, "A"), (CLOCK_GATE, "CLK")])
    if source is None:
        return None, reason
    if source[0] == "PIN" and source[1] in CLOCK_PORTS:
        return source[1], ""
    if source[0] == "PIN":
        return None, f"clock pin reaches port {source[1]}"
    master = design["components"][source[0]]["master"]
    return None, f"clock pin reaches {unescape(source[0])}/{source[1]} ({master})"
