#!/usr/bin/env python3
# Orientation check of the abstract

import argparse
import os
import re
import sys

from check_lef import parse_macro
from check_report import CannotRun, Report, read_text, run_check

PIN_COLUMNS = ["orientation", "pin", "layer", "side", "center_nm", "track_nm", "offset_nm", "access", "reached", "violations"]
PLACEMENT_COLUMNS = ["orientation", "request_x", "request_y", "mode", "result_x", "result_y", "message"]
CHIP_GRID_NM = 192
LISTED = 5


def orientations(text, macro):
    """Orientations to test: R0, and those that the SYMMETRY line allows; R0 and MY without one."""
    body = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    found = re.search(r"^\s*SYMMETRY\s+([^;]*);", body.group(1), re.M) if body else None
    if not found:
        return ["R0", "MY"], "none"
    symmetry = found.group(1).split()
    tested = ["R0"]
    if "Y" in symmetry:
        tested.append("MY")
    if "X" in symmetry:
        tested.append("MX")
    if "X" in symmetry and "Y" in symmetry:
        tested.append("R180")
    return tested, " ".join(symmetry)


def read_table(path, columns):
    """Rows of a tab-separated table with the given header, and its closing comment line."""
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise CannotRun(f"{path} does not start with the header {' '.join(columns)}")
    rows, end = [], None
    for number, line in enumerate(lines[1:], 2):
        if line.startswith("# end:"):
            end = line
            continue
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise CannotRun(f"{path} line {number} is unread: {line}")
        rows.append(dict(zip(columns, fields)))
    return rows, end


def nanometres(row, column):
    try:
        return float(row[column])
    except ValueError:
        raise CannotRun(f"{row['orientation']} {row.get('pin', '')}: {column} is not a number: {row[column]}")


def check(args):
    print(f"orientation-check: abstract {args.lef}, results in {args.out}")
    text = read_text(args.lef)
    macro = parse_macro(text, args.macro)
    signal_pins = sorted(name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND"))
    if not signal_pins:
        raise CannotRun("the abstract has no signal pins")
    tested, symmetry = orientations(text, args.macro)
    print(f"orientation-check: {len(signal_pins)} signal pins, SYMMETRY {symmetry}, testing {' '.join(tested)}")
    if "R90" in symmetry.split():
        print("info  SYMMETRY R90 is stated but not tested, since R90 turns every pin across the tracks of its layer")

    if args.status != 0:
        log = os.path.join(args.out, "check.log")
        errors = [line for line in read_text(log).splitlines() if line.startswith("Error")] if os.path.exists(log) else []
        raise CannotRun(f"the layout run ended with status {args.status}" + (f": {errors[-1]}" if errors else ""))

    # Placements: the exact ones must stand on the grid, the snapper's are told only
    placements, _ = read_table(os.path.join(args.out, "placements.tsv"), PLACEMENT_COLUMNS)
    for orientation in tested:
        exact = [row for row in placements if row["orientation"] == orientation and row["mode"] == "exact"]
        if len(exact) != 1:
            raise CannotRun(f"no exact placement of the {orientation} copy")
        x, y = (round(1000 * nanometres(exact[0], column)) for column in ("result_x", "result_y"))
        if x % CHIP_GRID_NM or y % CHIP_GRID_NM or exact[0]["result_x"] != exact[0]["request_x"] or exact[0]["result_y"] != exact[0]["request_y"]:
            raise CannotRun(f"the {orientation} copy stands at ({x}, {y}) nm, not where it was asked on the grid")
        print(f"orientation-check: {orientation} copy placed with -exact at ({exact[0]['result_x']}, {exact[0]['result_y']}) um")
        for row in placements:
            if row["orientation"] == orientation and row["mode"] == "snap":
                print(f"info  {orientation} without -exact: asked ({row['request_x']}, {row['request_y']}), "
                      f"got ({row['result_x']}, {row['result_y']}), {row['message']}")

    # Pins: every signal pin of every copy must have a line
    rows, end = read_table(os.path.join(args.out, "pins.tsv"), PIN_COLUMNS)
    if end is None:
        raise CannotRun("pins.tsv has no closing line, so the run did not finish")
    if "tracks kept yes" not in end:
        raise CannotRun(f"the router moved tracks during the run, so the offsets are not those of the kit's tracks ({end})")
    found = {(row["orientation"], row["pin"]) for row in rows}
    expected = {(orientation, pin) for orientation in tested for pin in signal_pins}
    if len(found) != len(rows) or found != expected:
        missing, extra = sorted(expected - found), sorted(found - expected)
        raise CannotRun(f"pin lines do not match the abstract: {len(missing)} missing (first {missing[:3]}), "
                        f"{len(extra)} extra (first {extra[:3]}), {len(rows) - len(found)} repeated")
    print(f"orientation-check: {len(rows)} pin lines read ({end[2:]})")

    stray = re.search(r"(\d+) on no pin's net", end)
    if not stray:
        raise CannotRun(f"pins.tsv does not count the violations away from the pins ({end})")

    report = Report()
    for orientation in tested:
        mine = [row for row in rows if row["orientation"] == orientation]
        off_track = [row for row in mine if nanometres(row, "offset_nm") > 0]
        no_access = [row for row in mine if row["access"] == "no"]
        unreached = [row for row in mine if row["access"] == "yes" and row["reached"] != "yes"]
        unread = [row for row in mine if row["access"] not in ("yes", "no") or not row["violations"].isdigit()]
        faulty = [row for row in mine if row["access"] == "yes" and row["violations"].isdigit() and int(row["violations"]) > 0]
        if unread:
            raise CannotRun(f"{orientation} {unread[0]['pin']}: unread access or violation count")
        worst = max(nanometres(row, "offset_nm") for row in mine)
        passed = not (off_track or no_access or unreached or faulty)
        report.check(passed, orientation,
                     f"{len(mine)} pins checked, {len(off_track)} off track, {len(no_access)} without access, "
                     f"{len(unreached)} not reached, {len(faulty)} with router violations at the stub, worst offset {worst:g} nm")
        for what, failing in (("off track", off_track), ("without access", no_access), ("not reached", unreached),
                              ("with router violations", faulty)):
            for layer in sorted({row["layer"] for row in failing}):
                on_layer = [row for row in failing if row["layer"] == layer]
                sides = "/".join(sorted({row["side"] for row in on_layer}))
                offsets = sorted({nanometres(row, "offset_nm") for row in on_layer})
                print(f"      {orientation} {layer} ({sides} edge): {len(on_layer)} {what}, offsets {', '.join(f'{value:g}' for value in offsets)} nm, "
                      f"first {', '.join(row['pin'] for row in on_layer[:LISTED])}")
    report.check(stray.group(1) == "0", "router", f"{stray.group(1)} violations on no pin's net")

    if report.misses:
        print(f"orientation-check: FAIL, {report.misses} misses")
        return 1
    print(f"orientation-check: PASS, {' and '.join(tested)} hold every signal pin on its track, and the router reaches each cleanly")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Judge the orientation check's placements and pins.")
    parser.add_argument("lef", help="the abstract that was checked")
    parser.add_argument("--out", required=True, help="folder of the layout run's tables and log")
    parser.add_argument("--status", type=int, required=True, help="the layout run's exit status")
    parser.add_argument("--macro", default="dsc")
    args = parser.parse_args()
    return run_check(check, args)


if __name__ == "__main__":
    sys.exit(main())
