#!/usr/bin/env python3
"""Chooses spare-island places on a grid over the rows so that every register has an island near it.

Reads the registers (name, x, y in um, clock, near flag, fabric flag) and the free row stretches that the
spares stage queried from the placed database, and writes one line per island: index, x and y of its lower
left corner in database units, and the clock of its flip-flop.
"""
import argparse
import heapq
import math
import sys

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--registers", required=True)
parser.add_argument("--rows", required=True, help="row index, y, and one free stretch x_lo x_hi per line, in dbu")
parser.add_argument("--out", required=True)
parser.add_argument("--dbu", type=int, required=True)
parser.add_argument("--width", type=int, required=True, help="island width in dbu")
parser.add_argument("--row-height", type=int, required=True)
parser.add_argument("--site", type=int, required=True)
parser.add_argument("--step-x", type=float, required=True, help="um")
parser.add_argument("--step-rows", type=int, required=True)
parser.add_argument("--near", type=float, required=True)
parser.add_argument("--far", type=float, required=True)
parser.add_argument("--near-limit", type=float, help="the rule's near reach, for a register that no place reaches at --near")
parser.add_argument("--far-limit", type=float, help="the rule's far reach, likewise")
parser.add_argument("--fabric-islands", type=int, required=True)
parser.add_argument("--existing", help="islands already placed, as this script writes them, which count toward the cover")
args = parser.parse_args()
dbu = args.dbu

registers = []
with open(args.registers) as handle:
    for line in handle:
        name, x, y, clock, near, fabric = line.split()
        registers.append((name, float(x), float(y), clock, near == "1", fabric == "1"))
if not registers:
    sys.exit("spares: no registers read")

# free stretches by row; a row pair takes islands where both rows are free
rows = {}
row_y = {}
with open(args.rows) as handle:
    for line in handle:
        index, y, low, high = (int(field) for field in line.split())
        row_y[index] = y
        rows.setdefault(index, []).append((low, high))
if not rows:
    sys.exit("spares: no free row stretches read")
origin_x = min(low for stretches in rows.values() for low, _ in stretches)
step_x = round(args.step_x * dbu / args.site) * args.site


def fits(stretches, low, high):
    return any(a <= low and high <= b for a, b in stretches)


candidates = []
for index in sorted(rows):
    if index % args.step_rows or index + 1 not in rows or row_y[index + 1] != row_y[index] + args.row_height:
        continue
    right = max(high for _, high in rows[index])
    x = origin_x
    while x + args.width <= right:
        if fits(rows[index], x, x + args.width) and fits(rows[index + 1], x, x + args.width):
            candidates.append((x, row_y[index]))
        x += step_x
existing = {}
if args.existing:
    with open(args.existing) as handle:
        for line in handle:
            index, x, y, clock = line.split()
            existing[len(candidates)] = (int(index), clock)
            candidates.append((int(x), int(y)))
if not candidates:
    sys.exit("spares: no free place for an island")

boxes = [(x / dbu, y / dbu, (x + args.width) / dbu, (y + 2 * args.row_height) / dbu) for x, y in candidates]


# registers within reach of each candidate, candidates and registers taken by buckets of the far radius
bucket = args.far
reg_x = numpy.array([register[1] for register in registers])
reg_y = numpy.array([register[2] for register in registers])
reg_grid = {}
for number in range(len(registers)):
    reg_grid.setdefault((int(reg_x[number] // bucket), int(reg_y[number] // bucket)), []).append(number)
box_array = numpy.array(boxes)
cand_grid = {}
for c, box in enumerate(boxes):
    cand_grid.setdefault((int(((box[0] + box[2]) / 2) // bucket), int(((box[1] + box[3]) / 2) // bucket)), []).append(c)

near_of = [None] * len(boxes)
far_of = [None] * len(boxes)
near_limit_of = [None] * len(boxes)
far_limit_of = [None] * len(boxes)
nearest = [None] * len(boxes)
for (gx, gy), members in cand_grid.items():
    around = numpy.array([n for ax in range(gx - 2, gx + 3) for ay in range(gy - 2, gy + 3)
                          for n in reg_grid.get((ax, ay), ())], dtype=int)
    for c in members:
        if len(around) == 0:
            near_of[c], far_of[c], near_limit_of[c], far_limit_of[c] = [], [], [], []
            continue
        x0, y0, x1, y1 = box_array[c]
        dx = numpy.maximum(numpy.maximum(x0 - reg_x[around], 0.0), reg_x[around] - x1)
        dy = numpy.maximum(numpy.maximum(y0 - reg_y[around], 0.0), reg_y[around] - y1)
        d = numpy.hypot(dx, dy)
        far_of[c] = around[d <= args.far].tolist()
        near_of[c] = around[d <= args.near].tolist()
        far_limit_of[c] = around[d <= (args.far_limit or args.far)].tolist()
        near_limit_of[c] = around[d <= (args.near_limit or args.near)].tolist()
        best = int(numpy.argmin(d))
        nearest[c] = (float(d[best]), int(around[best]))

chosen = []
taken = set()

# candidates on the same row pair closer than an island's width, plus a site, overlap one another
by_pair = {}
for c, (x, y) in enumerate(candidates):
    by_pair.setdefault(y, []).append(c)


def take(c):
    chosen.append(c)
    taken.add(c)
    x, y = candidates[c]
    for other in by_pair[y]:
        if abs(candidates[other][0] - x) < args.width + args.site:
            taken.add(other)


for c in existing:
    take(c)


def cover(targets, reach_of, label, limit_of=None, limit_label=""):
    """Greedy cover: the candidate that reaches the most uncovered targets, until none is left.

    A register that no free place or island reaches with the margin is covered at the rule's own reach."""
    uncovered = set(targets)
    if limit_of is not None:
        reachable = set()
        for c in range(len(candidates)):
            if c not in taken or c in chosen:
                reachable.update(reach_of[c])
        short = uncovered - reachable
        if short:
            names = sorted(registers[number][0] for number in short)[:3]
            print(f"spares: {len(short)} registers out of {label} reach of any free place, covered at {limit_label}, e.g. {names}")
            cover(short, limit_of, limit_label)
            uncovered -= short
    for island in chosen:
        uncovered -= set(reach_of[island])
    heap = [(-len(uncovered.intersection(reach_of[c])), c) for c in range(len(candidates)) if c not in taken]
    heapq.heapify(heap)
    while uncovered and heap:
        gain, c = heapq.heappop(heap)
        fresh = len(uncovered.intersection(reach_of[c]))
        if fresh == 0 or c in taken:
            continue
        if fresh != -gain:
            heapq.heappush(heap, (-fresh, c))
            continue
        take(c)
        uncovered -= set(reach_of[c])
    if uncovered:
        names = sorted(registers[number][0] for number in uncovered)[:5]
        sys.exit(f"spares: {len(uncovered)} registers out of {label} reach of any free place, e.g. {names}")


near_targets = [n for n, register in enumerate(registers) if register[4]]
cover(near_targets, near_of, f"{args.near} um", near_limit_of, f"{args.near_limit or args.near} um")
after_near = len(chosen)
cover(range(len(registers)), far_of, f"{args.far} um", far_limit_of, f"{args.far_limit or args.far} um")
after_far = len(chosen)


def clock_of(c):
    if c in existing:
        return existing[c][1]
    return registers[nearest[c][1]][3] if nearest[c] else "clk"


def fabric_island(c):
    return clock_of(c) == "hclk" and any(registers[n][5] for n in near_of[c])


def centre(c):
    return ((boxes[c][0] + boxes[c][2]) / 2, (boxes[c][1] + boxes[c][3]) / 2)


# hclk islands beside the fabric side, the most fabric registers first, spread by half the near reach
fabric = [c for c in chosen if fabric_island(c)]
spare = sorted((c for c in range(len(candidates)) if c not in taken and fabric_island(c)),
               key=lambda c: (-sum(registers[n][5] for n in near_of[c]), candidates[c][1], candidates[c][0]))
while len(fabric) < args.fabric_islands and spare:
    c = spare.pop(0)
    if c in taken or min(math.dist(centre(c), centre(other)) for other in chosen) < args.near / 2:
        continue
    take(c)
    fabric.append(c)
if len(fabric) < args.fabric_islands:
    sys.exit(f"spares: only {len(fabric)} hclk islands fit beside the fabric side")

first = max((index for index, _ in existing.values()), default=-1) + 1
added = [c for c in chosen if c not in existing]
with open(args.out, "w") as handle:
    for index, c in enumerate(added, start=first):
        x, y = candidates[c]
        handle.write(f"{index} {x} {y} {clock_of(c)}\n")
print(f"spares: {len(candidates) - len(existing)} free places, {len(existing)} islands placed before, "
      f"{after_near - len(existing)} added for the {args.near:g} um rule, {after_far - after_near} for {args.far:g} um, "
      f"{len(chosen) - after_far} beside the fabric side; {len(fabric)} hclk islands there")
