#!/usr/bin/env python3
"""Points the design description of the patched copy at the copy.

Paths into the copied folders get the copy's folder in front, and the others (constraints, flow
settings) keep naming the project's own files. A bench define whose value is such a path is moved
too, so that a define naming the case folder reads the patched cases.
"""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--copy", required=True, help="folder of the copy, relative to the project's root")
parser.add_argument("--folders", default="rtl tb model tests doc", help="folders that were copied")
args = parser.parse_args()

path = os.path.join(args.copy, "design.json")
design = json.load(open(path))
folders = tuple(folder.rstrip("/") + "/" for folder in args.folders.split()) + tuple(args.folders.split())
moved = []


def move(value):
    if isinstance(value, str) and (value.startswith(folders) or value in ("design.json",)):
        moved.append(value)
        return os.path.join(args.copy, value)
    return value


def move_list(values):
    return [move(value) for value in values] if isinstance(values, list) else move(values)


def move_define(value):
    # a string define carries its own quotes
    if not isinstance(value, str):
        return value
    if len(value) > 1 and value.startswith('"') and value.endswith('"'):
        return '"' + move(value[1:-1]) + '"'
    return move(value)


def move_defines(defines):
    # defines come as a table of names to values or as NAME=VALUE strings
    if isinstance(defines, dict):
        return {name: move_define(value) for name, value in defines.items()}
    if isinstance(defines, list):
        result = []
        for item in defines:
            if isinstance(item, str) and "=" in item:
                name, value = item.split("=", 1)
                result.append(f"{name}={move_define(value)}")
            else:
                result.append(item)
        return result
    return defines


for key in ("files", "inc", "verilog"):
    if key in design and design[key] is not None:
        design[key] = move_list(design[key])
for key in ("spec", "model"):
    if design.get(key):
        design[key] = move(design[key])
if design.get("defines") is not None:
    design["defines"] = move_defines(design["defines"])

bench = design.get("bench") or {}
for key in ("files", "inc", "data"):
    if bench.get(key) is not None:
        bench[key] = move_list(bench[key])
if bench.get("defines") is not None:
    bench["defines"] = move_defines(bench["defines"])

flow = design.get("flow") or {}
for key in ("config", "sdc"):
    if flow.get(key) is not None:
        flow[key] = move_list(flow[key])

missing = [name for name in moved if not os.path.exists(os.path.join(args.copy, name))]
if missing:
    sys.exit(f"eco_design: not in the copy: {', '.join(missing)}")

json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
print(f"eco_design: {len(moved)} paths of {path} point into {args.copy}")
if bench.get("defines") is None:
    print("eco_design: the bench has no defines, so its case files are read from the project's tests/cases")
