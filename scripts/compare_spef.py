#!/usr/bin/env python3
import argparse
import hashlib
import json
import statistics
import sys

UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6}


class SpefError(Exception):
    pass


def read_spef(path):
    scale = None
    names = {}
    nets = {}
    net = None
    section = None
    try:
        stream = open(path)
    except OSError as error:
        raise SpefError(f"{path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if key == "*C_UNIT":
                if len(words) != 3 or words[2].upper() not in UNITS:
                    raise SpefError(f"{path}:{number}: unknown capacitance unit: {line.strip()}")
                scale = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                if scale is None:
                    raise SpefError(f"{path}:{number}: net before *C_UNIT")
                name = names.get(words[1], words[1]).replace("\\", "")
                net = {"total": float(words[2]) * scale, "ground": 0.0, "coupling": 0.0}
                nets[name] = net
                section = None
            elif key == "*CAP":
                section = "caps"
            elif key in ("*CONN", "*RES", "*INDUC"):
                section = "other"
            elif key == "*END":
                net = None
                section = None
            elif key == "*R_NET" or key == "*D_PNET" or key == "*R_PNET":
                raise SpefError(f"{path}:{number}: {key} is not read")
            elif section == "names" and key.startswith("*") and len(words) == 2:
                names[key] = words[1]
            elif section == "caps" and net is not None:
                if len(words) == 3:
                    net["ground"] += float(words[2]) * scale
                elif len(words) == 4:
                    net["coupling"] += float(words[3]) * scale
                else:
                    raise SpefError(f"{path}:{number}: unread capacitance line: {line.strip()}")
            elif key.startswith("*") or section is not None:
                continue
            else:
                raise SpefError(f"{path}:{number}: unread line: {line.strip()}")
    if not nets:
        raise SpefError(f"{path}: no *D_NET")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Compare the wire capacitance of two SPEF files of one layout.")
    parser.add_argument("--spef", required=True, help="file under comparison")
    parser.add_argument("--reference", required=True, help="sign-off's file")
    parser.add_argument("--tolerance", type=float, default=2.0,
                        help="largest difference of the total, in percent of the reference")
    parser.add_argument("--large", type=float, default=1.0,
                        help="nets of at least this many fF in the reference are compared one by one")
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("--report", help="sign-off's report.json, whose inputs must hold --def")
    parser.add_argument("--def", dest="def_file", help="the DEF that both files were extracted from")
    args = parser.parse_args()

    # both files of one layout: sign-off's run read this DEF
    if args.report or args.def_file:
        try:
            with open(args.report) as stream:
                inputs = json.load(stream)["inputs"]
            with open(args.def_file, "rb") as stream:
                digest = hashlib.sha256(stream.read()).hexdigest()
        except (OSError, TypeError, KeyError, ValueError) as error:
            print(f"spef: FAIL the layout of the reference can't be told: {error}")
            return 1
        if inputs.get(args.def_file) != digest:
            print(f"spef: FAIL sign-off's run in {args.report} did not read {args.def_file} as it is now")
            return 1
        print(f"spef: both from {args.def_file}, sha256 {digest[:12]}")

    try:
        spef = read_spef(args.spef)
        reference = read_spef(args.reference)
    except (SpefError, ValueError) as error:
        print(f"spef: FAIL {error}")
        return 1

    common = sorted(set(spef) & set(reference))
    only_spef = sorted(set(spef) - set(reference))
    only_reference = sorted(set(reference) - set(spef))
    print(f"spef: {len(spef)} nets in {args.spef}, {len(reference)} in {args.reference}, {len(common)} in both")
    failed = False
    for label, missing in (("only in the file under comparison", only_spef), ("only in the reference", only_reference)):
        if missing:
            print(f"spef: FAIL {len(missing)} nets {label}, for example {' '.join(missing[:5])}")
            failed = True

    for part in ("total", "ground", "coupling"):
        mine = sum(spef[name][part] for name in common)
        theirs = sum(reference[name][part] for name in common)
        change = 100.0 * (mine - theirs) / theirs if theirs else float("nan")
        print(f"spef: {part:8s} {mine / 1e3:10.3f} pF against {theirs / 1e3:10.3f} pF, {change:+.2f}%")
        if part == "total":
            total_change = change

    large = [name for name in common if reference[name]["total"] >= args.large]
    if not large:
        print(f"spef: FAIL no net of {args.large} fF or more")
        return 1
    ratios = sorted(spef[name]["total"] / reference[name]["total"] for name in large)
    percentiles = [ratios[int(share * (len(ratios) - 1))] for share in (0.01, 0.5, 0.99)]
    print(f"spef: {len(large)} nets of {args.large} fF or more: ratio median {statistics.median(ratios):.4f}, "
          f"1% {percentiles[0]:.4f}, 99% {percentiles[2]:.4f}, least {ratios[0]:.4f}, most {ratios[-1]:.4f}")
    worst = sorted(common, key=lambda name: abs(spef[name]["total"] - reference[name]["total"]), reverse=True)
    for name in worst[:args.worst]:
        print(f"spef:   {name}: {spef[name]['total']:.3f} fF against {reference[name]['total']:.3f} fF")

    if abs(total_change) > args.tolerance:
        print(f"spef: FAIL total differs by {total_change:+.2f}%, more than {args.tolerance}%")
        failed = True
    print("spef: FAIL" if failed else "spef: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
