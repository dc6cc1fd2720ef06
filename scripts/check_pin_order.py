#!/usr/bin/env python3
import argparse
import re
import sys

EDGES = ("west", "east", "north", "south")
TOLERANCE = 0.001


class LefError(Exception):
    pass


def expand(word):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
    if not match:
        return [word]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if first > last else 1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def read_order(path):
    groups = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] not in EDGES or len(words) < 3:
                raise LefError(f"{path}:{number}: expected an edge, a centre and ports: {line.strip()}")
            names = [name for word in words[2:] for name in expand(word)]
            groups.append((words[0], float(words[1]), names))
    if not groups:
        raise LefError(f"{path}: no pin groups")
    order = {edge: [] for edge in EDGES}
    for edge, _, names in sorted(groups, key=lambda group: group[1]):
        order[edge].extend(names)
    return order


def read_lef(path):
    size = None
    pins = {}
    pin = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and len(words) >= 3 and (float(words[1]), float(words[2])) != (0.0, 0.0):
                raise LefError(f"{path}:{number}: an origin other than 0 0 is not read")
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"use": "SIGNAL", "rects": []}
                pins[words[1]] = pin
            elif pin is not None and words[0] == "USE" and len(words) >= 2:
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                if len(words) != 5:
                    raise LefError(f"{path}:{number}: unread rectangle: {line.strip()}")
                pin["rects"].append(tuple(float(value) for value in words[1:]))
            elif pin is not None and words[0] == "POLYGON":
                raise LefError(f"{path}:{number}: pin polygons are not read")
            elif words[0] == "END" and len(words) == 2 and words[1] in pins:
                pin = None
    if size is None:
        raise LefError(f"{path}: no SIZE")
    if not pins:
        raise LefError(f"{path}: no PIN")
    return size, {name: pin["rects"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}


def place(name, rects, size):
    width, height = size
    found = set()
    for x0, y0, x1, y1 in rects:
        touches = {"west": abs(x0) < TOLERANCE, "east": abs(x1 - width) < TOLERANCE,
                   "south": abs(y0) < TOLERANCE, "north": abs(y1 - height) < TOLERANCE}
        for edge, touched in touches.items():
            if touched:
                position = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
                found.add((edge, position))
    if len(found) != 1:
        raise LefError(f"pin {name} touches {len(found)} edges of the outline, expected one")
    return found.pop()


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of a block's LEF with the team's pin order.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True, help="pin order file: edge, centre and ports in order")
    args = parser.parse_args()

    try:
        order = read_order(args.pins)
        size, pins = read_lef(args.lef)
        placed = {edge: [] for edge in EDGES}
        for name, rects in pins.items():
            if not rects:
                raise LefError(f"pin {name} has no rectangle")
            edge, position = place(name, rects, size)
            placed[edge].append((position, name))
    except (OSError, ValueError, LefError) as error:
        print(f"pin-order: FAIL {error}")
        return 1

    failed = False
    wanted = {name for names in order.values() for name in names}
    for name in sorted(set(pins) - wanted):
        print(f"pin-order: FAIL {name} is in the LEF but not in the pin order")
        failed = True
    for name in sorted(wanted - set(pins)):
        print(f"pin-order: FAIL {name} is in the pin order but not in the LEF")
        failed = True

    # west and east run north to south, north and south west to east
    for edge in EDGES:
        found = [name for _, name in sorted(placed[edge], reverse=edge in ("west", "east"))]
        if found == order[edge]:
            print(f"pin-order: {edge}: {len(found)} pins in order")
            continue
        failed = True
        for index, (expected, actual) in enumerate(zip(order[edge], found)):
            if expected != actual:
                print(f"pin-order: FAIL {edge}: place {index + 1} holds {actual}, the pin order has {expected}")
                break
        else:
            print(f"pin-order: FAIL {edge}: {len(found)} pins, the pin order has {len(order[edge])}")

    print("pin-order: FAIL" if failed else f"pin-order: pass, {len(pins)} signal pins of {args.lef}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
