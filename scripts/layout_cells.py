# DEF and LEF reader

import collections
import glob
import os
import re

# Cells that only fill rows or hold the wells, with no logic
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Place is (status, x, y, orientation) in um, or None for an unplaced component
Component = collections.namedtuple("Component", "name master place")
Pin = collections.namedtuple("Pin", "layer at supply")

PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN_PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_LAYER = re.compile(r"\+\s+LAYER\s+(\S+)")
SUPPLY_WIRE = re.compile(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class LayoutError(Exception):
    pass


def lef_sizes(paths=None):
    """Width and height in um of every macro in the LEF files, by default the kit's."""
    if paths is None:
        if "FLOW_HOME" not in os.environ:
            raise LayoutError("FLOW_HOME is not set, so the kit's LEF files cannot be found")
        paths = glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/*.lef"))
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        raise LayoutError(f"no LEF sizes found in {len(paths)} files")
    return sizes


class Layout:
    """Die, rows and components of a DEF, and on request its pins, supply layers and nets, in um."""

    def __init__(self, path, sections=("COMPONENTS",)):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        self.pins = {}
        self.special_layers = set()
        self.nets = {}
        expected = None
        ended = False
        with open(path) as design:
            section = None
            pending = []
            for number, line in enumerate(design, 1):
                words = line.split()
                if not words:
                    continue

                # Header statements, and the start of each section
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        self.die = self._box(line)
                    elif words[0] == "ROW":
                        self.rows.append(self._row(words, number))
                    elif words == ["PROPERTYDEFINITIONS"] or (len(words) == 3 and words[1].isdigit() and words[2] == ";"):
                        section = words[0]
                        if section == "COMPONENTS":
                            expected = int(words[1])
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    ended = ended or section == "COMPONENTS"
                    section = None
                    continue
                if section not in sections and section != "COMPONENTS":
                    continue

                # Statements run over several lines up to the semicolon
                pending.append(line.strip())
                if line.rstrip().endswith(";"):
                    self._statement(section, " ".join(pending), number)
                    pending = []
        if self.units is None or self.die is None:
            raise LayoutError(f"{path} has no UNITS or DIEAREA line")
        if not self.rows:
            raise LayoutError(f"{path} has no rows")
        if not ended:
            raise LayoutError(f"{path} has no complete COMPONENTS section")
        if expected != len(self.components):
            raise LayoutError(f"{path} declares {expected} components and lists {len(self.components)}")

    def _box(self, line):
        numbers = [int(word) for word in re.findall(r"-?\d+", line)]
        if self.units is None or len(numbers) < 4:
            raise LayoutError(f"cannot read the die area: {line.strip()}")
        return [value / self.units for value in numbers[:4]]

    def _row(self, words, number):
        # ROW name site x y orient DO count BY 1 STEP step 0 ;
        try:
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            site = words[2]
        except (IndexError, ValueError):
            raise LayoutError(f"line {number}: cannot read the row '{' '.join(words)}'")
        if self.units is None:
            raise LayoutError(f"line {number}: a row comes before the UNITS line")
        return (site, x / self.units, y / self.units, (x + count * step) / self.units)

    def _statement(self, section, text, number):
        words = text.split()
        if section == "COMPONENTS":
            if len(words) < 3 or words[0] != "-":
                raise LayoutError(f"line {number}: cannot read the component '{text[:80]}'")
            found = PLACEMENT.search(text)
            place = (found.group(1), int(found.group(2)) / self.units, int(found.group(3)) / self.units, found.group(4)) if found else None
            self.components.append(Component(words[1].replace("\\", ""), words[2], place))
            return
        if words[0] != "-":
            return
        name = words[1].replace("\\", "")
        if section == "PINS":
            layer = PIN_LAYER.search(text)
            found = PIN_PLACEMENT.search(text)
            self.pins.setdefault(name, []).append(Pin(
                layer.group(1) if layer else None,
                (int(found.group(2)) / self.units, int(found.group(3)) / self.units) if found else None,
                "+ SPECIAL" in text or "USE POWER" in text or "USE GROUND" in text))
        elif section == "SPECIALNETS":
            self.special_layers.update(SUPPLY_WIRE.findall(text))
        elif section == "NETS":
            # Connections come before the first option; a routed net's wiring after it holds points too
            connections = text.split(" + ", 1)[0]
            self.nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in CONNECTION.findall(connections)]

    def core(self):
        """Bounding box of the rows, which is the core; the top row is as tall as the row pitch."""
        heights = sorted({row[2] for row in self.rows})
        pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=None)
        if pitch is None:
            raise LayoutError(f"{self.path} has a single row height, so the row pitch is unknown")
        left = min(row[1] for row in self.rows)
        right = max(row[3] for row in self.rows)
        return (left, heights[0], right, heights[-1] + pitch)


def box_of(component, sizes):
    """Box of a placed component in um, turned for the E and W orientations."""
    state, x, y, orient = component.place
    width, height = sizes[component.master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)
