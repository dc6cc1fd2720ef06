#!/usr/bin/env python3
"""Slew at every pin of the clock trees of the final layout, at each corner and mode, against the SDC's clock-path limit."""

import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

# the releases that the flow loads; the kit holds a later SIMPLE release beside the first
LIBRARY_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
THRESHOLDS = ["LVT", "RVT", "SLVT"]
KINDS = {
    "buffer_in": "buffer inputs",
    "buffer_out": "buffer outputs",
    "gate_in": "clock gate CLK",
    "gate_out": "clock gate GCLK",
    "other_in": "other cell inputs",
    "other_out": "other cell outputs",
    "register": "register clock pins",
    "sram": "SRAM clock pins",
}

# the tree is traced from each clock's source through buffers, inverters, clock gates and any other cell, and ends
# at register and SRAM clock pins; every pin on the way is written with its slew
SESSION = r"""
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/$::env(CHECK_TECH_LEF)
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_def $::env(CHECK_DEF)

set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) { read_sdc $sdc }
read_spef $::env(CHECK_SPEF)
write_sdc $::env(CHECK_RESULT).sdc
report_parasitic_annotation -report_unannotated > $::env(CHECK_RESULT).annotation

set out [open $::env(CHECK_RESULT).part w]
proc emit {clock kind pin} {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  set clocks [lmap arriving [get_property $pin clocks] { get_name $arriving }]
  set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  puts $::out [join [list pin $clock $kind [get_full_name $pin] $cell $rise $fall [join $clocks ,]] \t]
}

set seen {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set nets {}
  foreach source [get_property $clock sources] {
    # the timer gives a port no net of its own: take the one that the layout joins to it
    set term [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$term ne "NULL"} {
      lappend nets [get_nets [[$term getNet] getName]]
    } else {
      lappend nets {*}[get_nets -quiet -of_objects $source]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    puts $out [join [list net $name [get_full_name $net]] \t]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if {[dict exists $seen $pin]} continue
      dict set seen $pin 1
      set inst [get_cells -of_objects $pin]
      set cell [get_lib_cells -of_objects $inst]
      set port [$pin liberty_port]
      if {$port eq "NULL"} { error "no Liberty pin for [get_full_name $pin] of [get_full_name $inst]" }
      if {[get_property $port is_register_clock]} {
        emit $name [expr {[get_property $cell is_memory] ? "sram" : "register"}] $pin
        continue
      }
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set kind buffer
      } elseif {[get_property $port is_clock]} {
        set kind gate
      } else {
        set kind other
      }
      emit $name ${kind}_in $pin
      foreach output [get_pins -quiet -of_objects $inst -filter "direction==output"] {
        emit $name ${kind}_out $output
        lappend nets {*}[get_nets -quiet -of_objects $output]
      }
    }
  }
}
puts $out [join [list registers [llength [all_registers -clock_pins]]] \t]
puts $out end
close $out
file rename -force $::env(CHECK_RESULT).part $::env(CHECK_RESULT)
"""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def find_one(folder, pattern):
    found = sorted(folder.glob(pattern))
    if len(found) != 1:
        raise SystemExit(f"clock-slew: FAIL, {len(found)} files match {folder}/{pattern}, expected one")
    return found[0]


def corner_libraries(platform, corner, macros):
    lib_dir = platform / "lib" / "NLDM"
    libraries = [find_one(lib_dir, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{release}.lib*")
                 for vt in THRESHOLDS for group, release in LIBRARY_GROUPS.items()]
    # the SRAM views are typical only and serve every corner
    libraries += [find_one(lib_dir, f"{macro}.lib") for macro in macros]
    return libraries


def run_session(script, environment, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                    env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
    return None if result.returncode == 0 else f"openroad exited with {result.returncode}"


def clock_limits(sdc_path):
    """Clock-path slew limits as the timer holds them, from its own write_sdc."""
    limits = {}
    pattern = re.compile(r"^set_max_transition\s+(.*?)\s+([0-9.eE+-]+)\s+\[get_clocks \{?([^}\]]+?)\}?\]\s*$")
    for line in Path(sdc_path).read_text().splitlines():
        match = pattern.match(line.strip())
        if not match or "-data_path" in match.group(1).split():
            continue
        for clock in match.group(3).split():
            limits[clock] = min(float(match.group(2)), limits.get(clock, float("inf")))
    return limits


def unannotated_nets(annotation_path):
    """Driver pins of nets that the SPEF left without parasitics."""
    pins = set()
    listing = False
    for line in Path(annotation_path).read_text().splitlines():
        if re.match(r"^Found \d+ (partially )?unannotated drivers\.", line):
            listing = True
        elif listing and line.startswith(" ") and line.strip():
            pins.add(line.split()[0])
        else:
            listing = False
    return pins


def judge_session(mode, corner, result_path, failures):
    """Parses one session's pins and returns them by kind; problems go into failures."""
    lines = Path(result_path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        failures.append(f"{mode} {corner}: the session's result is incomplete")
        return None
    limits = clock_limits(str(result_path) + ".sdc")
    pins = []
    nets = set()
    registers = None
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] == "pin" and len(fields) == 8:
            try:
                slew = max(float(fields[5]), float(fields[6]))
            except ValueError:
                failures.append(f"{mode} {corner}: no slew at {fields[3]} ({fields[5]}, {fields[6]})")
                continue
            pins.append({"clock": fields[1], "kind": fields[2], "name": fields[3], "cell": fields[4],
                         "slew": slew, "clocks": fields[7].split(",") if fields[7] else []})
        elif fields[0] == "net" and len(fields) == 3:
            nets.add(fields[2])
        elif fields[0] == "registers" and len(fields) == 2:
            registers = int(fields[1])
        else:
            failures.append(f"{mode} {corner}: unreadable line in the session's result: {line[:80]}")
    if not pins:
        failures.append(f"{mode} {corner}: no clock-tree pins found")
        return None

    clocks = sorted({pin["clock"] for pin in pins})
    for clock in clocks:
        if clock not in limits:
            failures.append(f"{mode} {corner}: the SDC sets no clock-path slew limit on {clock}")
        if not any(pin["clock"] == clock and pin["kind"] in ("register", "sram") for pin in pins):
            failures.append(f"{mode} {corner}: the tree of {clock} reaches no register")
    leaves = sum(pin["kind"] in ("register", "sram") for pin in pins)
    if registers != leaves:
        failures.append(f"{mode} {corner}: {leaves} register and SRAM clock pins traced, against {registers} in the design")

    # a clock net without parasitics would be timed on its pins' load alone
    drivers = {pin["name"] for pin in pins if pin["kind"].endswith("_out")}
    missing = drivers & unannotated_nets(str(result_path) + ".annotation")
    if missing:
        failures.append(f"{mode} {corner}: {len(missing)} clock nets without parasitics, such as {sorted(missing)[0]}")

    for pin in pins:
        if pin["clock"] not in pin["clocks"]:
            failures.append(f"{mode} {corner}: {pin['name']} carries no {pin['clock']} in the timer")
        limit = limits.get(pin["clock"])
        pin["limit"] = limit
        if limit is not None and pin["slew"] > limit:
            failures.append(f"{mode} {corner}: {pin['name']} ({pin['cell']}) {pin['slew']:.1f} ps over {limit:.0f} ps")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--parasitics", required=True,
                        help="the sign-off run's parasitics folder, with one CORNER.spef each; its layout/final.def beside it must equal --def")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC[,SDC]")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    arguments = parser.parse_args()

    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    def_file = Path(arguments.def_file)
    parasitics = Path(arguments.parasitics)
    for path in [def_file] + [parasitics / f"{corner}.spef" for corner in arguments.corners]:
        if not path.is_file():
            raise SystemExit(f"clock-slew: FAIL, {path} is missing")

    # parasitics of an older layout would be read without complaint where the net names still match
    extracted = parasitics.parent / "layout" / "final.def"
    if not extracted.is_file():
        raise SystemExit(f"clock-slew: FAIL, {extracted} is missing, so the layout of the parasitics is unknown")
    if sha256(extracted) != sha256(def_file):
        raise SystemExit(f"clock-slew: FAIL, the parasitics in {parasitics} were extracted from another layout than {def_file}")

    modes = {}
    for entry in arguments.mode:
        name, _, files = entry.partition("=")
        modes[name] = [str(Path(sdc).resolve()) for sdc in files.split(",") if sdc]
        for sdc in modes[name]:
            if not Path(sdc).is_file():
                raise SystemExit(f"clock-slew: FAIL, {sdc} is missing")
    if any(not files for files in modes.values()):
        raise SystemExit("clock-slew: FAIL, a mode without an SDC")

    script = out / "clock_slew.tcl"
    script.write_text(SESSION)
    lefs = [find_one(platform / "lef", f"asap7sc7p5t_28_{vt}_1x_*.lef") for vt in ("R", "L", "SL")]
    lefs += [find_one(platform / "lef", f"{macro}.lef") for macro in arguments.macros]
    tech_lef = find_one(platform / "lef", "asap7_tech_1x_*.lef").name

    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for mode, sdc in modes.items():
            for corner in arguments.corners:
                result = out / f"{mode}_{corner}.tsv"
                result.unlink(missing_ok=True)
                environment = dict(os.environ, CHECK_TECH_LEF=tech_lef, CHECK_LEFS=" ".join(map(str, lefs)),
                                   CHECK_LIBS=" ".join(map(str, corner_libraries(platform, corner, arguments.macros))),
                                   CHECK_DEF=str(def_file.resolve()), CHECK_SDC=" ".join(sdc),
                                   CHECK_SPEF=str((parasitics / f"{corner}.spef").resolve()), CHECK_RESULT=str(result))
                log = out / f"{mode}_{corner}.log"
                sessions[(mode, corner)] = (result, log, pool.submit(run_session, script, environment, log, arguments.timeout))

    failures = []
    worst = {}
    for (mode, corner), (result, log, future) in sessions.items():
        error = future.result()
        if error or not result.is_file():
            failures.append(f"{mode} {corner}: {error or 'no result'}, see {log}")
            continue
        pins = judge_session(mode, corner, result, failures)
        if pins is None:
            continue
        for kind in KINDS:
            chosen = [pin for pin in pins if pin["kind"] == kind]
            if not chosen:
                continue
            top = max(chosen, key=lambda pin: pin["slew"])
            worst[(mode, corner, kind)] = top
            print(f"clock-slew: {mode} {corner} {KINDS[kind]}: {len(chosen)}, up to {top['slew']:.1f} ps at "
                  f"{top['name']} ({top['cell']}), limit {top['limit'] or 0:.0f} ps")

    if failures:
        for failure in failures[:20]:
            print(f"clock-slew: FAIL {failure}")
        if len(failures) > 20:
            print(f"clock-slew: and {len(failures) - 20} more failures")
        sys.exit(1)
    print(f"clock-slew: every clock-tree pin within its limit in {len(modes)} modes at {len(arguments.corners)} corners")


if __name__ == "__main__":
    main()
