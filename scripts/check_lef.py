#!/usr/bin/env python3
# Abstract view check

import argparse
import os
import re
import sys

from check_floorplan import CLOCK_PINS, PIN_SIDES as PORT_SIDES
from check_report import CannotRun, Report, read_text, run_check

# Edges of the interface, as the floorplan check holds the placed design to them
PIN_SIDES = {**PORT_SIDES, **CLOCK_PINS}
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}

# Clearance round each pin, in um: the wide-metal spacing of M4, which the router holds to an obstruction
PIN_CLEARANCE = 0.072
DAMAGES = ("drop-pin", "pin-side", "supply-m8", "shrink-outline", "drop-symmetry", "symmetry-xy")


def tech_layers(text):
    """Layer name to type and pitch, from a technology LEF."""
    layers = {}
    for found in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", found.group(2))
        pitch = re.search(r"\bPITCH\s+([\d.]+)", found.group(2))
        layers[found.group(1)] = (kind.group(1) if kind else None, float(pitch.group(1)) if pitch else 0.0)
    if not layers:
        raise CannotRun("the technology LEF names no layer")
    return layers


def flow_settings(path):
    """Pin and supply layers of the floorplan, from the flow's settings."""
    text = read_text(path)
    values = {}
    for name in ("pin_layers_horizontal", "pin_layers_vertical", "supply_top_layer"):
        found = re.search(rf"^set\s+{name}\s+(\{{[^}}]*\}}|\S+)\s*$", text, re.M)
        if not found:
            raise CannotRun(f"{path} does not set {name}")
        values[name] = found.group(1).strip("{}").split()
    return values


def numbers(words):
    return [float(word) for word in words]


def parse_macro(text, name):
    """Size, class, origin, pins and obstructions of one MACRO of a LEF."""
    found = re.search(rf"^\s*MACRO\s+{re.escape(name)}\s*$(.*?)^\s*END\s+{re.escape(name)}\s*$", text, re.M | re.S)
    if not found:
        raise CannotRun(f"the LEF has no MACRO {name}")
    body = found.group(1)
    macro = {"class": None, "origin": (0.0, 0.0), "size": None, "symmetry": [], "pins": {}, "obs": {}}
    if match := re.search(r"^\s*CLASS\s+(\w+)", body, re.M):
        macro["class"] = match.group(1)
    if match := re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M):
        macro["origin"] = tuple(numbers(match.groups()))
    if match := re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M):
        macro["size"] = tuple(numbers(match.groups()))
    macro["symmetry"] = [statement.split() for statement in re.findall(r"^\s*SYMMETRY\b([^;]*);", body, re.M)]

    # Pins with their layers and rectangles
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.M | re.S):
        if pin.group(1) != pin.group(3):
            raise CannotRun(f"PIN {pin.group(1)} ends as {pin.group(3)}")
        entry = {"direction": None, "use": None, "shapes": []}
        if match := re.search(r"\bDIRECTION\s+(\w+)", pin.group(2)):
            entry["direction"] = match.group(1)
        if match := re.search(r"\bUSE\s+(\w+)", pin.group(2)):
            entry["use"] = match.group(1)
        entry["shapes"] = shapes_of(pin.group(2), f"pin {pin.group(1)}")
        macro["pins"][pin.group(1)] = entry

    # Obstructions by layer
    if match := re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S):
        for layer, rect in shapes_of(match.group(1), "OBS"):
            macro["obs"].setdefault(layer, []).append(rect)
    return macro


def shapes_of(text, where):
    """(layer, rectangle) pairs of a PORT or OBS body; anything else is a parse failure."""
    shapes, layer = [], None
    for statement in text.split(";"):
        words = statement.split()
        while words and words[0] in ("PORT", "END", "OBS"):
            words = words[1:]
        if not words or words[0] in ("DIRECTION", "USE", "SHAPE", "CLASS"):
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 5 and layer:
            x1, y1, x2, y2 = numbers(words[1:])
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        else:
            raise CannotRun(f"unread statement in {where}: {' '.join(words)}")
    return shapes


def parse_def(text):
    """Die, and each pin's direction, use, layer and rectangles in um, from a DEF."""
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise CannotRun("the DEF lacks UNITS, DIEAREA or PINS")
    scale = int(units.group(1))
    pins = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise CannotRun(f"unread PINS statement: {statement.strip()[:60]}")
        name = words[1].replace("\\", "")
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            if not place or place.group(3) != "N":
                raise CannotRun(f"pin {name} is unplaced or turned ({place.group(3) if place else 'no place'})")
            at_x, at_y = int(place.group(1)), int(place.group(2))
            shapes.append((layer, ((at_x + int(x1)) / scale, (at_y + int(y1)) / scale, (at_x + int(x2)) / scale, (at_y + int(y2)) / scale)))
        pins[name] = {"direction": direction.group(1) if direction else None, "use": use.group(1) if use else None, "shapes": shapes}
    if len(pins) != int(section.group(1)):
        raise CannotRun(f"the DEF declares {section.group(1)} pins and lists {len(pins)}")
    macros = [(name, master, int(x) / scale, int(y) / scale, orient) for name, master, x, y, orient in
              re.findall(r"^\s*-\s+(\S+)\s+(fakeram\w*)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text, re.M)]
    return tuple(int(value) / scale for value in die.groups()), pins, macros


def macro_boxes(macros, lef_folder):
    """Outline of each placed SRAM, from its LEF's size."""
    boxes = {}
    for name, master, x, y, orient in macros:
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", read_text(os.path.join(lef_folder, f"{master}.lef")), re.M)
        if not size:
            raise CannotRun(f"the LEF of {master} gives no size")
        width, height = float(size.group(1)), float(size.group(2))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    return boxes


def netlist_ports(text, top):
    """Port bits of the top module of a Verilog netlist."""
    module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise CannotRun(f"the netlist has no module {top}")
    bits = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(2), re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    bits[f"{name}[{index}]"] = direction
            else:
                bits[name] = direction
    if not bits:
        raise CannotRun(f"module {top} declares no ports")
    return bits


def covered(rects, box):
    """Whether the union of the rectangles covers the box."""
    xs = sorted({box[0], box[2]} | {x for rect in rects for x in (rect[0], rect[2]) if box[0] < x < box[2]})
    ys = sorted({box[1], box[3]} | {y for rect in rects for y in (rect[1], rect[3]) if box[1] < y < box[3]})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            middle = ((x1 + x2) / 2, (y1 + y2) / 2)
            if not any(r[0] <= middle[0] <= r[2] and r[1] <= middle[1] <= r[3] for r in rects):
                return False
    return True


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def damage(text, kind, macro_name):
    """A copy of the LEF text with one fault in it."""
    if kind == "drop-pin":
        damaged, count = re.subn(r"^\s*PIN\s+pix_valid\s*$.*?^\s*END\s+pix_valid\s*$\n", "", text, count=1, flags=re.M | re.S)
    elif kind == "pin-side":
        # Move the first west pin to the east edge at the same height
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY", text, re.M)
        width = float(size.group(1))

        def to_east(match):
            body = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                          lambda rect: f"RECT {width - (float(rect.group(3)) - float(rect.group(1))):.3f} {rect.group(2)} {width:.3f} {rect.group(4)}",
                          match.group(0))
            return body
        damaged, count = re.subn(r"^\s*PIN\s+src_valid\s*$.*?^\s*END\s+src_valid\s*$", to_east, text, count=1, flags=re.M | re.S)
    elif kind == "supply-m8":
        damaged, count = re.subn(r"(^\s*PIN\s+VDD\s*$.*?)LAYER M9", r"\1LAYER M8", text, count=1, flags=re.M | re.S)
    elif kind == "drop-symmetry":
        damaged, count = re.subn(r"^\s*SYMMETRY\b[^;]*;\n", "", text, count=1, flags=re.M)
    elif kind == "symmetry-xy":
        damaged, count = re.subn(r"^(\s*SYMMETRY)\b[^;]*;", r"\1 X Y ;", text, count=1, flags=re.M)
    else:
        damaged, count = re.subn(r"^(\s*SIZE\s+)(\S+)(\s+BY\s+)(\S+)",
                                 lambda match: f"{match.group(1)}{float(match.group(2)) - 1.08:.3f}{match.group(3)}{match.group(4)}",
                                 text, count=1, flags=re.M)
    if count != 1:
        raise CannotRun(f"the damage {kind} found nothing to change in the LEF")
    print(f"Damage {kind}: one change made to the abstract of {macro_name}")
    return damaged


def check(args):
    report = Report()
    lef_text = read_text(args.lef)
    if args.damage:
        lef_text = damage(lef_text, args.damage, args.top)
    layers = tech_layers(read_text(args.tech_lef))
    settings = flow_settings(args.settings)
    horizontal, vertical = set(settings["pin_layers_horizontal"]), set(settings["pin_layers_vertical"])
    supply_layer = settings["supply_top_layer"][0]
    macro = parse_macro(lef_text, args.top)
    die, def_pins, macros = parse_def(read_text(args.def_file))
    sram_boxes = macro_boxes(macros, os.path.dirname(args.tech_lef))
    ports = netlist_ports(read_text(args.netlist), args.top)
    print(f"Read {args.lef}: MACRO {args.top} with {len(macro['pins'])} pins; {args.def_file}: {len(def_pins)} pins; "
          f"{args.netlist}: {len(ports)} port bits")

    # Outline against the die
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(macro["class"] == "BLOCK", "class", f"CLASS {macro['class']}")
    report.check(macro["size"] is not None and abs(macro["size"][0] - width) < 5e-4 and abs(macro["size"][1] - height) < 5e-4,
                 "outline", f"SIZE {macro['size']} um, die {width:.3f} x {height:.3f} um")
    report.check(macro["origin"] == (0.0, 0.0) and die[:2] == (0.0, 0.0), "origin", f"ORIGIN {macro['origin']}, die from {die[:2]}")

    # Orientations that the chip may use
    wanted = sorted(args.symmetry.split())
    stated = [" ".join(sorted(words)) for words in macro["symmetry"]]
    report.check(stated == [" ".join(wanted)], "symmetry",
                 f"{'; '.join('SYMMETRY ' + words for words in stated) or 'no SYMMETRY'}, expected SYMMETRY {' '.join(wanted)}")

    # Every layer known to the technology
    used = {layer for pin in macro["pins"].values() for layer, rect in pin["shapes"]} | set(macro["obs"])
    unknown = sorted(used - set(layers))
    report.check(not unknown, "layers", f"{len(used)} layers used{', unknown: ' + ', '.join(unknown) if unknown else ', all in the technology LEF'}")

    # Signal pins against the netlist's ports and the layout's pins
    signal_pins = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLY_PINS}
    missing = sorted(set(ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(ports))
    report.check(not missing and not extra, "pin count",
                 f"{len(signal_pins)} signal pins for {len(ports)} ports"
                 + (f", missing {', '.join(missing[:3])}" if missing else "") + (f", extra {', '.join(extra[:3])}" if extra else ""))
    wrong_direction = [name for name, pin in signal_pins.items() if name in ports and pin["direction"] != ports[name].upper()]
    report.check(not wrong_direction, "pin directions", f"{len(wrong_direction)} differ from the netlist{': ' + ', '.join(wrong_direction[:3]) if wrong_direction else ''}")

    def side_of(rect):
        gaps = {"west": rect[0] - die[0], "east": die[2] - rect[2], "south": rect[1] - die[1], "north": die[3] - rect[3]}
        side = min(gaps, key=gaps.get)
        return side if gaps[side] < 1e-3 else "inside"

    wrong_side, wrong_layer, moved, no_shape = [], [], [], []
    for name, pin in sorted(signal_pins.items()):
        if len(pin["shapes"]) != 1:
            no_shape.append(f"{name} ({len(pin['shapes'])} shapes)")
            continue
        layer, rect = pin["shapes"][0]
        expected = next((side for prefix, side in PIN_SIDES.items() if name == prefix or (prefix.endswith("_") and name.startswith(prefix))), None)
        side = side_of(rect)
        if side != expected:
            wrong_side.append(f"{name} on the {side} edge, expected {expected}")
        allowed = horizontal if side in ("west", "east") else vertical
        layout_pin = def_pins.get(name)
        if layer not in allowed or layout_pin is None or [shape[0] for shape in layout_pin["shapes"]] != [layer]:
            wrong_layer.append(f"{name} on {layer}")
        if layout_pin and layout_pin["shapes"] and any(abs(a - b) > 5e-4 for a, b in zip(rect, layout_pin["shapes"][0][1])):
            moved.append(f"{name} at {rect}, layout {layout_pin['shapes'][0][1]}")
    report.check(not no_shape, "pin shapes", f"{len(no_shape)} pins without exactly one rectangle{': ' + ', '.join(no_shape[:3]) if no_shape else ''}")
    report.check(not wrong_side, "pin sides", f"{len(wrong_side)} pins off their edge{': ' + ', '.join(wrong_side[:3]) if wrong_side else ''}")
    report.check(not wrong_layer, "pin layers",
                 f"{len(wrong_layer)} pins off the layout's layer or the edge's layers "
                 f"({'/'.join(sorted(horizontal))} west and east, {'/'.join(sorted(vertical))} north and south)"
                 f"{': ' + ', '.join(wrong_layer[:3]) if wrong_layer else ''}")
    report.check(not moved, "pin positions", f"{len(moved)} pins away from the layout's shape{': ' + '; '.join(moved[:2]) if moved else ''}")

    # Supply pins on the top supply layer, with the layout's straps
    for name, use in SUPPLY_PINS.items():
        pin = macro["pins"].get(name)
        if pin is None:
            report.check(False, f"{name} pin", "missing")
            continue
        pin_layers = sorted({layer for layer, rect in pin["shapes"]})
        layout_shapes = sorted(rect for layer, rect in def_pins.get(name, {}).get("shapes", []))
        shapes = sorted(rect for layer, rect in pin["shapes"])
        same = len(shapes) == len(layout_shapes) and all(abs(a - b) < 5e-4 for first, second in zip(shapes, layout_shapes) for a, b in zip(first, second))
        report.check(pin["use"] == use and pin_layers == [supply_layer] and same, f"{name} pin",
                     f"USE {pin['use']}, {len(shapes)} straps on {', '.join(pin_layers) or 'no layer'}, "
                     f"{'the same as' if same else 'not the same as'} the layout's {len(layout_shapes)}")

    # Obstructions over the outline on every layer below the supply pins, open only within a pitch of a
    # pin, but at least the wide-metal spacing that the abstract keeps clear
    outline = (0.0, 0.0, width, height)
    blocked = [name for name, (kind, pitch) in layers.items() if kind == "ROUTING" and name in args.blocked_layers.split(",")]
    pin_shapes = [(layer, rect) for pin in macro["pins"].values() for layer, rect in pin["shapes"]]
    open_layers = []
    for layer in blocked:
        gap = max(layers[layer][1], PIN_CLEARANCE)
        gaps = [(rect[0] - gap, rect[1] - gap, rect[2] + gap, rect[3] + gap) for shape_layer, rect in pin_shapes if shape_layer == layer]
        if not covered(macro["obs"].get(layer, []) + gaps, outline):
            open_layers.append(layer)
    report.check(len(blocked) == len(args.blocked_layers.split(",")) and not open_layers, "obstructions",
                 f"{', '.join(blocked)} blocked over the outline but for a pitch, at least {PIN_CLEARANCE * 1000:.0f} nm, round each pin"
                 + (f"; open elsewhere: {', '.join(open_layers)}" if open_layers else ""))
    bare = [f"{name} on {layer}" for name, box in sorted(sram_boxes.items()) for layer in blocked if not covered(macro["obs"].get(layer, []), box)]
    report.check(bool(sram_boxes) and not bare, "SRAMs covered", f"{len(sram_boxes)} SRAMs under the obstructions of every blocked layer"
                 + (f"; open: {', '.join(bare[:3])}" if bare else ""))
    hidden = [f"{layer} at {rect}" for layer, rect in pin_shapes
              if any(overlaps(obstruction, rect) for obstruction in macro["obs"].get(layer, []))]
    report.check(not hidden, "pins open", f"{len(hidden)} pin shapes under an obstruction of their layer{': ' + ', '.join(hidden[:2]) if hidden else ''}")
    stray = sorted(set(macro["obs"]) - set(blocked))
    report.check(not stray, "obstruction layers", f"obstructions on {', '.join(sorted(macro['obs']))}"
                 + (f"; outside the blocked layers: {', '.join(stray)}" if stray else ""))

    print()
    print(f"{'FAIL' if report.misses else 'PASS'}: {report.misses} misses")
    return 1 if report.misses else 0


def main():
    parser = argparse.ArgumentParser(description="Read the abstract LEF back with the technology LEF and hold it to the final layout.")
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--netlist", required=True, help="netlist of the final layout")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--top", default="dsc")
    parser.add_argument("--settings", default="flow/settings.tcl", help="the flow's settings, for the pin and supply layers")
    parser.add_argument("--blocked-layers", default="M1,M2,M3,M4,M5,M6,M7,M8")
    parser.add_argument("--symmetry", default="Y", help="the one SYMMETRY the abstract must state; Y allows R0 and MY")
    parser.add_argument("--damage", choices=DAMAGES, help="damage the abstract first; the check must then miss")
    args = parser.parse_args()
    return run_check(check, args)


if __name__ == "__main__":
    sys.exit(main())
