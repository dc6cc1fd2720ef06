#!/usr/bin/env python3
"""Writes or checks the design description of the banked derivative, generated from a base description.

The banked description is the base one with the 256-word wrappers taken from rtl/banked/, the bench's two
256-word macro models replaced by the one model of the 128x64 bank, and the banks' macro list. A path is
matched on its end, so a patched copy keeps its own folder in front (build/x/src/rtl/sram_256x64.sv becomes
build/x/src/rtl/banked/sram_256x64.sv). Everything else is kept as the base has it. JSON holds no comment, so
the written file does not say that it is generated: this script and its --check do.
"""
import argparse
import json
import sys
from pathlib import Path

RTL_FILES = {
    "rtl/sram_256x64.sv": "rtl/banked/sram_256x64.sv",
    "rtl/sram_256x128.sv": "rtl/banked/sram_256x128.sv",
}

# the bank model takes the place of the first release model, and the second is dropped
RELEASE_MODELS = ["tb/macros/fakeram_256x64.sv", "tb/macros/fakeram_256x128.sv"]
BANK_MODEL = "tests/macros/fakeram7_128x64.sv"

RELEASE_MACROS = ["fakeram_256x64", "fakeram_256x128"]
BANK_MACRO = "fakeram7_128x64"


def find(entries, name, where):
    matches = [index for index, entry in enumerate(entries) if entry == name or entry.endswith("/" + name)]
    if len(matches) != 1:
        raise ValueError(f"{where} has {len(matches)} entries {name}, expected exactly one")
    index = matches[0]
    return index, entries[index][: len(entries[index]) - len(name)]


def banked_design(base):
    design = json.loads(json.dumps(base))

    written = []
    files = design.get("files") or []
    for name, banked in RTL_FILES.items():
        index, folder = find(files, name, '"files"')
        files[index] = folder + banked
        written.append(files[index])

    models = (design.get("bench") or {}).get("files") or []
    first, folder = find(models, RELEASE_MODELS[0], '"bench"."files"')
    second, _ = find(models, RELEASE_MODELS[1], '"bench"."files"')
    models[first] = folder + BANK_MODEL
    written.append(models[first])
    del models[second]

    macros = design.get("macros") or []
    for name in RELEASE_MACROS:
        if macros.count(name) != 1:
            raise ValueError(f'"macros" has {macros.count(name)} entries {name}, expected exactly one')
    macros[macros.index(RELEASE_MACROS[0])] = BANK_MACRO
    macros.remove(RELEASE_MACROS[1])

    # paths are relative to the project's root, where the script runs
    missing = [path for path in written if not Path(path).is_file()]
    if missing:
        raise ValueError(f"banked sources not found: {', '.join(missing)}")
    return design


def text(design):
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write or check the design description of the banked derivative.")
    parser.add_argument("--design", type=Path, required=True, help="base design description")
    parser.add_argument("--out", type=Path, required=True, help="banked design description")
    parser.add_argument("--check", action="store_true", help="fail if --out differs from a fresh write")
    arguments = parser.parse_args()

    try:
        fresh = text(banked_design(json.loads(arguments.design.read_text())))
    except ValueError as error:
        print(f"FAIL: {arguments.design}: {error}")
        return 1
    if arguments.check:
        if not arguments.out.is_file():
            print(f"FAIL: {arguments.out} is missing")
            return 1
        if arguments.out.read_text() != fresh:
            print(f"FAIL: {arguments.out} differs from what {arguments.design} gives for the banked memories")
            return 1
        print(f"PASS: {arguments.out} is generated from {arguments.design} for the banked memories")
        return 0
    arguments.out.write_text(fresh)
    print(f"banked_design: {arguments.out} written from {arguments.design} for the banked memories")
    return 0


if __name__ == "__main__":
    sys.exit(main())
