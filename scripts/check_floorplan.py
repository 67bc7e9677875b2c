#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fractions
import re
import sys
import tomllib

# Keep the shared module's bytecode out of the source tree
sys.dont_write_bytecode = True
from check_report import Report
from layout_cells import Layout, LayoutError, box_of, lef_sizes
from outline_regions import OUTLINES, OutlineError, read_outline, tcl_settings

# Floorplan targets
UTILIZATION = 0.46
CENTER_DENSITY = 0.50
TAP_DISTANCE = 25.0
PIN_SIDES = {"src_": "west", "cmd_": "north", "pix_": "east", "apb_": "south", "sts_": "south", "scan_": "south"}
# The outline's clock_pin_side takes the place of the north edge for clk and rst_n
CLOCK_PINS = {"clk": "north", "rst_n": "north", "pclk": "south", "presetn": "south"}
ALLOWED_ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
SIGNAL_PIN_LAYERS = {"M4", "M5", "M6", "M7"}
PERTURBATIONS = ("turn-sram", "pin-side", "plain-flop", "supply-layer", "utilization", "halo")


def synthesized_area(path, sizes):
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    area = 0.0
    with open(path) as netlist:
        for line in netlist:
            found = pattern.match(line)
            if found and found.group(1) in sizes:
                width, height = sizes[found.group(1)]
                area += width * height
    return area


def scan_enabled(design, parts):
    """Scan flops whose SE follows scan_en, through the buffers and inverter pairs that repair put in."""
    net_of = {}
    for net, members in design.nets.items():
        for inst, pin in members:
            net_of[(inst, pin)] = net
    start = next((net for net, members in design.nets.items() if ("PIN", "scan_en") in members), None)
    enabled, seen, waiting = set(), set(), [(start, 0)] if start else []
    while waiting:
        net, inverted = waiting.pop()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        for inst, pin in design.nets[net]:
            master = parts[inst].master if inst in parts else ""
            if pin == "SE" and master.startswith("SDFH") and not inverted:
                enabled.add(inst)
            elif pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", master) and (inst, "Y") in net_of:
                waiting.append((net_of[(inst, "Y")], inverted ^ ("INV" in master)))
    return enabled


def one_row(report, srams, boxes, table, row_halo):
    """One SRAM row: even-row group west of the center column and mirrored, odd-row group east."""
    west = [name for name in boxes if re.search(r"u_ram_b\d_r0_w\d", name)]
    east = [name for name in boxes if re.search(r"u_ram_b\d_r1_w\d", name)]
    if not (west and east and table):
        report.check(False, "SRAM groups", f"west {len(west)}, east {len(east)}, table {len(table)}")
        return [], None
    west_right = max(boxes[name][2] for name in west)
    east_left = min(boxes[name][0] for name in east)
    report.check(all(srams[name].place[3] == "FN" for name in west), "west group faces east",
                 "even-row SRAMs mirrored (MY), pins toward the center")
    report.check(all(srams[name].place[3] == "N" for name in east), "east group faces west",
                 "odd-row SRAMs in R0, pins toward the center")
    report.check(west_right < east_left, "center column", f"from x {west_right:.2f} to {east_left:.2f} um")
    bottoms = {round(boxes[name][1], 3) for name in west + east}
    report.check(len(bottoms) == 1, "one SRAM row", f"tile SRAM bottoms at {sorted(bottoms)} um")
    table_box = boxes[table[0]]
    report.check(table_box[0] > max(boxes[name][2] for name in east) and table_box[3] - table_box[1] > table_box[2] - table_box[0],
                 "table SRAM", "upright at the east end of the row")
    height = boxes[west[0]][3] - boxes[west[0]][1]
    center_box = (west_right + row_halo, min(bottoms) - row_halo, east_left - row_halo, min(bottoms) + height + row_halo)
    return [("center column", center_box)], ("SRAM row", min(bottoms), min(bottoms) + height)


def two_rows(report, srams, boxes, table, row_halo):
    """Two SRAM rows: even-row banks north, odd-row banks south and flipped north to south, in each
    the word-0 pair west of the center column and the word-1 pair east, buffer 0 inner."""
    banks = {}
    for name in boxes:
        found = re.search(r"u_ram_b(\d)_r(\d)_w(\d)", name)
        if found:
            banks[name] = tuple(int(digit) for digit in found.groups())
    north = [name for name in banks if banks[name][1] == 0]
    south = [name for name in banks if banks[name][1] == 1]
    if len(north) != 4 or len(south) != 4 or not table:
        report.check(False, "SRAM groups", f"north {len(north)}, south {len(south)}, table {len(table)}")
        return [], None
    center_boxes, spans = [], {}
    for row, members, west_orient, east_orient in (("north", north, "FN", "N"), ("south", south, "S", "FS")):
        bottoms = {round(boxes[name][1], 3) for name in members}
        report.check(len(bottoms) == 1, f"{row} row", f"{'even' if row == 'north' else 'odd'}-row SRAMs, bottoms at {sorted(bottoms)} um")
        word0 = sorted((name for name in members if banks[name][2] == 0), key=lambda name: banks[name][0])
        word1 = sorted((name for name in members if banks[name][2] == 1), key=lambda name: banks[name][0])
        report.check(all(srams[name].place[3] == west_orient for name in word0), f"{row} row west pair faces east",
                     f"word-0 SRAMs in {ALLOWED_ORIENTATIONS[west_orient]}, pins toward the center")
        report.check(all(srams[name].place[3] == east_orient for name in word1), f"{row} row east pair faces west",
                     f"word-1 SRAMs in {ALLOWED_ORIENTATIONS[east_orient]}, pins toward the center")
        west_right = max(boxes[name][2] for name in word0)
        east_left = min(boxes[name][0] for name in word1)
        report.check(west_right < east_left, f"{row} center column", f"word-0 pair west, word-1 pair east, from x {west_right:.2f} to {east_left:.2f} um")
        inner = len(word0) == 2 and len(word1) == 2 and boxes[word0[0]][0] > boxes[word0[1]][0] and boxes[word1[0]][0] < boxes[word1[1]][0]
        report.check(inner, f"{row} row buffers", "buffer 0 inner, buffer 1 outer in each pair")
        bottom = min(bottoms)
        top = bottom + boxes[members[0]][3] - boxes[members[0]][1]
        spans[row] = (west_right, east_left, bottom, top)
        center_boxes.append((f"{row} center column", (west_right + row_halo, bottom - row_halo, east_left - row_halo, top + row_halo)))
    report.check(spans["north"][2] > spans["south"][3], "rows in order",
                 f"north row from y {spans['north'][2]:.2f} um, south row up to y {spans['south'][3]:.2f} um")
    report.check(abs(spans["north"][0] - spans["south"][0]) <= 0.01 and abs(spans["north"][1] - spans["south"][1]) <= 0.01,
                 "center columns aligned", f"north from x {spans['north'][0]:.2f} to {spans['north'][1]:.2f}, "
                 f"south from x {spans['south'][0]:.2f} to {spans['south'][1]:.2f} um")
    table_box = boxes[table[0]]
    upright = srams[table[0]].place[3] == "N" and table_box[3] - table_box[1] > table_box[2] - table_box[0]
    report.check(upright and table_box[0] > max(boxes[name][2] for name in north) and abs(table_box[3] - spans["north"][3]) <= 0.01,
                 "table SRAM", f"upright at the east end of the north row, top at y {table_box[3]:.2f} um and the row's at {spans['north'][3]:.2f} um")
    return center_boxes, ("middle band", spans["south"][3], spans["north"][2])


def perturb(design, parts, kind):
    """Damage the design in memory, as a bad input would."""
    srams = sorted(name for name, part in parts.items() if part.master.startswith("fakeram"))
    if kind == "turn-sram":
        state, x, y, orient = parts[srams[0]].place
        parts[srams[0]] = parts[srams[0]]._replace(place=(state, x, y, "E"))
    elif kind == "pin-side":
        design.pins["src_valid"][0] = design.pins["src_valid"][0]._replace(at=(design.die[2] / 2, design.die[3]))
    elif kind == "plain-flop":
        flop = next(name for name, part in parts.items() if part.master.startswith("SDFH"))
        parts[flop] = parts[flop]._replace(master=parts[flop].master.replace("SDFH", "DFFHQN"))
    elif kind == "supply-layer":
        design.pins["VDD"] = [shape._replace(layer="M7") for shape in design.pins["VDD"]]
    elif kind == "utilization":
        design.die[2] *= 1.3
    elif kind == "halo":
        sram_x, sram_y = parts[srams[0]].place[1:3]
        cell = next(name for name, part in parts.items() if part.master.startswith("SDFH"))
        state, x, y, orient = parts[cell].place
        parts[cell] = parts[cell]._replace(place=(state, sram_x + 1.0, sram_y + 1.0, orient))


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design and the flow settings to the floorplan and scan targets.")
    parser.add_argument("design", help="placed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the utilization target")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/dsc.limits.toml")
    parser.add_argument("--outline", choices=OUTLINES, default="landscape")
    parser.add_argument("--outlines", default="flow/outlines.toml", help="size and rules of each outline")
    parser.add_argument("--perturb", choices=PERTURBATIONS, help="damage the input first; the check must then miss")
    args = parser.parse_args()

    try:
        sizes = lef_sizes()
        outline = read_outline(args.outlines, args.outline)
        aspect_range = outline.pair("aspect")
        sram_rows = outline.choice("sram_rows", (1, 2))
        clock_side = outline.choice("clock_pin_side", ("north", "west", "east"))
        nominal = fractions.Fraction(outline.get_value("core_width", float) / outline.get_value("core_height", float)).limit_denominator(3)
        print(f"Reading {args.design} against the {args.outline} outline: {sram_rows} SRAM row{'s' if sram_rows > 1 else ''}, clk and rst_n on the {clock_side} edge")
        design = Layout(args.design, sections=("PINS", "SPECIALNETS", "NETS"))
        parts = {part.name: part for part in design.components}
        settings = tcl_settings(args.settings)
        with open(args.limits, "rb") as limits_file:
            limits = tomllib.load(limits_file)
        cell_area = synthesized_area(args.netlist, sizes)
        core_margin = float(settings["core_margin"])
        row_halo = float(settings["row_halo"])
    except (OSError, KeyError, ValueError, LayoutError, OutlineError, tomllib.TOMLDecodeError) as error:
        print(f"cannot read the inputs: {error}", file=sys.stderr)
        return 2
    if args.perturb:
        print(f"Perturbed on purpose: {args.perturb}")
        perturb(design, parts, args.perturb)

    report = Report()
    die_left, die_bottom, die_right, die_top = design.die
    core = (die_left + core_margin, die_bottom + core_margin, die_right - core_margin, die_top - core_margin)
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # Size and outline
    utilization = cell_area / (core_width * core_height)
    report.check(abs(utilization - UTILIZATION) <= 0.01, "utilization",
                 f"synthesized cells and SRAMs {cell_area:.0f} um2 in a core of {core_width:.2f} x {core_height:.2f} um is {100 * utilization:.1f}% (target {100 * UTILIZATION:.0f}%)")
    aspect = core_width / core_height
    report.check(aspect_range[0] <= aspect <= aspect_range[1], "outline",
                 f"{aspect:.2f}:1, width over height (about {nominal.numerator}:{nominal.denominator}, {aspect_range[0]} to {aspect_range[1]} accepted)")

    # SRAMs: orientation, keep-outs, row
    srams = {name: part for name, part in parts.items() if part.master.startswith("fakeram")}
    report.check(len(srams) == 9, "SRAM count", f"{len(srams)} SRAMs (8 tile SRAMs and the table)")
    boxes = {}
    for name, part in sorted(srams.items()):
        if part.place is None:
            report.check(False, "SRAM placement", f"{name} is not placed")
            continue
        state, x, y, orient = part.place
        report.check(orient in ALLOWED_ORIENTATIONS, "SRAM orientation", f"{name} {orient} ({ALLOWED_ORIENTATIONS.get(orient, 'turned by 90 degrees')})")
        report.check(state in ("FIXED", "FIRM"), "SRAM fixed", f"{name} is {state}")
        boxes[name] = box_of(part, sizes)
    table = [name for name in boxes if srams[name].master == settings.get("table_sram")]
    arrange = one_row if sram_rows == 1 else two_rows
    center_boxes, band = arrange(report, srams, boxes, table, row_halo)
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                report.check(False, "SRAM overlap", f"{first} and {second}")
    inside = all(core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3] for box in boxes.values())
    report.check(inside, "SRAMs inside the core", f"{len(boxes)} boxes")

    # Keep-outs: no standard cell within the halo of an SRAM
    intruders, cells = [], []
    for name, part in parts.items():
        if part.master.startswith("fakeram") or part.place is None or part.master not in sizes:
            continue
        box = box_of(part, sizes)
        cells.append((name, part.master, box))
        for sram, sram_box in boxes.items():
            if box[0] < sram_box[2] + row_halo - 1e-6 and sram_box[0] - row_halo + 1e-6 < box[2] and \
               box[1] < sram_box[3] + row_halo - 1e-6 and sram_box[1] - row_halo + 1e-6 < box[3]:
                intruders.append(name)
                break
    report.check(not intruders, "SRAM keep-out", f"{len(intruders)} cells within {row_halo} um of an SRAM{': ' + ', '.join(intruders[:3]) if intruders else ''}")

    # Center column density, finding R13
    for column, center_box in center_boxes:
        area = sum(max(0.0, min(box[2], center_box[2]) - max(box[0], center_box[0])) * max(0.0, min(box[3], center_box[3]) - max(box[1], center_box[1]))
                   for name, master, box in cells if not master.startswith("TAPCELL"))
        free = (center_box[2] - center_box[0]) * (center_box[3] - center_box[1])
        between = "between the groups" if column == "center column" else "between the inner SRAMs"
        report.check(free > 0 and area / free < CENTER_DENSITY, f"{column} density",
                     f"{100 * area / free if free > 0 else 0:.1f}% of {free:.0f} um2 {between} (under {100 * CENTER_DENSITY:.0f}%)")

    # Taps on every row piece
    taps = {}
    for name, master, box in cells:
        if master.startswith("TAPCELL"):
            taps.setdefault(round(box[1], 3), []).append(box[0])
    bare = [row for row in design.rows if not any(row[1] - 1e-6 <= x <= row[3] for x in taps.get(round(row[2], 3), []))]
    far = 0
    for name, master, box in cells:
        row_taps = taps.get(round(box[1], 3), [])
        middle = (box[0] + box[2]) / 2
        if not master.startswith("TAPCELL") and (not row_taps or min(abs(middle - x) for x in row_taps) > TAP_DISTANCE):
            far += 1
    report.check(not bare and far == 0, "taps", f"{len(design.rows)} row pieces, {len(bare)} without a tap, {far} cells over {TAP_DISTANCE} um from one")

    # Pins: sides, layers and the clock pins
    def side_of(at):
        x, y = at
        gaps = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
        return min(gaps, key=gaps.get)

    clock_pins = dict(CLOCK_PINS, clk=clock_side, rst_n=clock_side)
    wrong, unplaced, high = [], [], []
    for name, shapes in design.pins.items():
        shape = shapes[0]
        if shape.supply:
            continue
        if shape.at is None:
            unplaced.append(name)
            continue
        if shape.layer not in SIGNAL_PIN_LAYERS:
            high.append(f"{name} on {shape.layer}")
        prefix = next((prefix for prefix in PIN_SIDES if name.startswith(prefix)), None)
        expected = PIN_SIDES.get(prefix) or clock_pins.get(name)
        if expected is None or side_of(shape.at) != expected:
            wrong.append(f"{name} on the {side_of(shape.at)} edge")
    report.check(not unplaced, "pins placed", f"{len(unplaced)} unplaced{': ' + ', '.join(unplaced[:3]) if unplaced else ''}")
    report.check(not wrong, "pin sides", f"{len(wrong)} pins off their edge{': ' + ', '.join(wrong[:3]) if wrong else ''}")
    report.check(not high, "pin layers", f"{len(high)} signal pins outside M4 to M7{': ' + ', '.join(high[:3]) if high else ''}")
    for name in ("clk", "rst_n"):
        if name in design.pins and design.pins[name][0].at:
            x, y = design.pins[name][0].at
            if clock_side == "north":
                report.check(abs(x - (die_left + die_right) / 2) < 0.05 * (die_right - die_left), f"{name} position",
                             f"x {x:.2f} um, the middle of the north edge is {(die_left + die_right) / 2:.2f} um")
            elif band is None:
                report.check(False, f"{name} position", f"y {y:.2f} um, and no SRAM rows to set the band by")
            else:
                report.check(band[1] <= y <= band[2], f"{name} position",
                             f"y {y:.2f} um on the {clock_side} edge, the {band[0]} spans y {band[1]:.2f} to {band[2]:.2f} um")

    # Routing and supply layers
    top_signal = settings.get("signal_layers", "").split("-")[-1]
    top_limit = limits.get("routing", {}).get("top_layer")
    supply_limit = limits.get("routing", {}).get("top_supply_layer")
    report.check(top_signal == top_limit, "signal layers", f"the flow routes signals up to {top_signal}, the specification's top layer is {top_limit}")
    report.check(settings.get("supply_top_layer") == supply_limit, "supply layers",
                 f"the flow's supply top layer is {settings.get('supply_top_layer')}, the specification's is {supply_limit}")
    supply_layers = {shape.layer for name in ("VDD", "VSS") for shape in design.pins.get(name, [])}
    report.check(supply_layers == {supply_limit}, "supply pins", f"VDD and VSS pins on {sorted(supply_layers)}")
    report.check({"M8", "M9"} <= design.special_layers, "M8 and M9 straps", f"supply wiring on {sorted(design.special_layers)}")

    # Scan: every flop swapped for a scan flop, with its enable on scan_en
    plain = [name for name, part in parts.items() if re.match(r"DFFH|DFFL", part.master)]
    scan = [name for name, part in parts.items() if part.master.startswith("SDFH")]
    kept = [name for name, part in parts.items() if part.master.startswith("DFFASR")]
    enabled = scan_enabled(design, parts)
    report.check(not plain and scan, "scan flops", f"{len(scan)} scan flops, {len(plain)} plain flops left{': ' + ', '.join(plain[:3]) if plain else ''}")
    # Only the stages of the reset synchronizers keep their asynchronous reset: the core's, the APB
    # side's, the bridge's core-reset flag and the ready outputs' own copies, two stages each
    strays = [name for name in kept if not re.search(r"(reset_sync|reset_flag|ready_reset)\.stage[12]\b", name)]
    report.check(not strays and len(kept) <= 10, "flops with asynchronous reset",
                 f"{len(kept)} left as they are (reset synchronizers){', not a synchronizer stage: ' + ', '.join(strays[:3]) if strays else ''}")
    missing = [name for name in scan if name not in enabled]
    report.check(not missing, "scan enable", f"{len(scan) - len(missing)} of {len(scan)} scan flops have SE on scan_en")
    stitched = {inst for net, members in design.nets.items() for inst, pin in members if pin == "SI"}
    print(f"note  scan chains: {len(stitched)} of {len(scan)} scan inputs connected; the chains are stitched after global placement")

    print()
    print(f"{'FAIL' if report.misses else 'PASS'}: {report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
