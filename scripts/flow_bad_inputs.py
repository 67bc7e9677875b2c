#!/usr/bin/env python3
# Damaged inputs that the flow must stop on

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

SOURCES = ["Makefile", "eco", "tools", "flow", "constraints", "scripts", "rtl"]


def append(path, text):
    def apply(source):
        return source + text
    return path, apply


def delete(path, pattern, count):
    def apply(source):
        damaged, found = re.subn(pattern, "", source, flags=re.M)
        if found != count:
            raise ValueError(f"{path}: {found} lines match {pattern!r}, not {count}")
        return damaged
    return path, apply


def insert_before(path, anchor, text):
    def apply(source):
        if source.count(anchor) != 1:
            raise ValueError(f"{path}: {source.count(anchor)} lines read {anchor.strip()!r}, not one")
        return source.replace(anchor, text + anchor)
    return path, apply


# Each case: the damage, and the message by which the flow must stop
MOVE = "[lindex {group} 0] setPlacementStatus PLACED\n[lindex {group} 0] setLocation {x} {y}\n"
CASES = {
    "unmatched-constraint": (
        append("constraints/dsc_common.sdc", "set_load 5 [get_ports no_such_port]\n"),
        r"Constraint check: .*no_such_port",
    ),
    "unconstrained-endpoint": (
        delete("constraints/dsc_func.sdc", r"^set_output_delay .*\[get_ports src_ready\]\n", 2),
        r"Setup check: .*src_ready",
    ),
    "macro-overlap": (
        insert_before("flow/floorplan_landscape.tcl", "source flow/macro_check.tcl\n",
                      MOVE.format(group="$west_srams", x="{*}[[lindex $west_srams 1] getLocation]", y="")),
        r"Macro check: .* overlaps ",
    ),
    "macro-off-track": (
        insert_before("flow/floorplan_landscape.tcl", "source flow/macro_check.tcl\n",
                      MOVE.format(group="$east_srams", x="[lindex [[lindex $east_srams 0] getLocation] 0]",
                                  y="[expr {[lindex [[lindex $east_srams 0] getLocation] 1] + 10}]")),
        r"Macro check: .* signal pin shapes off the tracks",
    ),
    "macro-outside-core": (
        insert_before("flow/floorplan_landscape.tcl", "source flow/macro_check.tcl\n",
                      MOVE.format(group="[list $table]",
                                  x="[expr {[[$block getDieArea] xMax] - [[$table getMaster] getWidth] / 2}]",
                                  y="[lindex [$table getLocation] 1]")),
        r"Macro check: .* reaches outside the core",
    ),
    "supply-pin-open": (
        insert_before("flow/floorplan.tcl", "check_supply_pins\n", "[$table findITerm VDD] disconnect\n"),
        r"Supply check: 1 of \d+ supply pins are not on a supply net",
    ),
    "scan-input-open": (
        insert_before("flow/place.tcl", "check_timing_setup\n",
                      "foreach inst [[ord::get_db_block] getInsts] { set scan_input [$inst findITerm SI]; "
                      "if {$scan_input ne \"NULL\" && [$scan_input getNet] ne \"NULL\"} { $scan_input disconnect; break } }\n"),
        r"Setup check: .*unconstrained endpoint.*/SI",
    ),
    "supply-grid-open": (
        delete("flow/pdn.tcl", r"^add_pdn_connect -grid core -layers \{M5 M6\}\n", 1),
        r"Check connectivity failed on (VDD|VSS)",
    ),
}


def run_case(name, damage, expected, netlist, out):
    folder = os.path.join(out, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for source in SOURCES:
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(folder, source))
        else:
            shutil.copy2(source, os.path.join(folder, source))

    # Damage one file of the copy
    path, apply = damage
    with open(os.path.join(folder, path)) as source:
        text = source.read()
    try:
        text = apply(text)
    except ValueError as problem:
        print(f"bad inputs: {name}: the damage does not apply: {problem}", flush=True)
        return False
    with open(os.path.join(folder, path), "w") as target:
        target.write(text)

    # Run the layout on the synthesized netlist of the real sources
    build = os.path.join(folder, "build/dsc")
    os.makedirs(build)
    shutil.copy2(netlist, os.path.join(build, "synth.v"))
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "BUILD_DIR", "GRADE", "DSC_GRADE")}
    start = time.time()
    with open(os.path.join(folder, "flow.log"), "w") as log:
        status = subprocess.run(["make", "-C", folder, "GRADE=dsc", "BUILD_DIR=build/dsc", "-o", "build/dsc/synth.v",
                                 "floorplan", "place"],
                                stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                env=environment).returncode
    with open(os.path.join(folder, "flow.log")) as log:
        text = log.read()
    seconds = time.time() - start
    message = re.search(rf"^.*{expected}.*$", text, re.M)
    if status != 0 and message:
        print(f"bad inputs: {name} caught in {seconds:.0f} s: {message.group(0).strip()[:160]}", flush=True)
        return True
    print(f"bad inputs: {name} NOT caught (make exit {status}, {seconds:.0f} s, log {folder}/flow.log)", flush=True)
    return False


def main():
    parser = argparse.ArgumentParser(description="Run the flow on damaged copies of its inputs")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist of the real sources")
    parser.add_argument("--out", required=True, help="folder for the damaged copies")
    parser.add_argument("cases", nargs="*", help=f"default: every case of {', '.join(CASES)}")
    args = parser.parse_args()

    unknown = [name for name in args.cases if name not in CASES]
    if unknown:
        print(f"bad inputs: no such case {unknown}", flush=True)
        return 1

    if not os.path.isfile(args.netlist):
        print(f"bad inputs: {args.netlist} does not exist", flush=True)
        return 1
    names = args.cases or list(CASES)
    caught = 0
    for name in names:
        damage, expected = CASES[name]
        caught += run_case(name, damage, expected, args.netlist, args.out)
    print(f"bad inputs: {caught} of {len(names)} damaged inputs caught", flush=True)
    return 0 if caught == len(names) else 1


if __name__ == "__main__":
    sys.exit(main())
