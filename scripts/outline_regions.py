# Outline rules and layout regions

import re

TILE_SRAM = "fakeram_256x128"
TABLE_SRAM = "fakeram_256x64"
OUTLINES = ("landscape", "portrait")
# Gaps between SRAMs narrower than this are pin channels
CHANNEL_WIDTH = 10.0

TABLE = re.compile(r"^\[(\w+)\]$")
SETTING = re.compile(r"^(\w+)\s*=\s*(.+?)$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
STRING = re.compile(r'^"([^"\[\],]*)"$')


class OutlineError(Exception):
    pass


def _value(text, where):
    if NUMBER.match(text):
        return float(text) if "." in text else int(text)
    found = STRING.match(text)
    if found:
        return found.group(1)
    if text.startswith("[") and text.endswith("]") and "[" not in text[1:-1] and "]" not in text[1:-1]:
        return [_value(item.strip(), where) for item in text[1:-1].split(",")]
    raise OutlineError(f"{where}: cannot read the value '{text}'")


class Outline(dict):
    def __init__(self, path, name, values):
        super().__init__(values)
        self.path = path
        self.name = name

    def get_value(self, key, kind):
        if key not in self:
            raise OutlineError(f"{self.path} has no {key} in [{self.name}]")
        value = self[key]
        if kind is float and isinstance(value, int):
            value = float(value)
        if not isinstance(value, kind):
            raise OutlineError(f"{self.path}: {key} of [{self.name}] is {value!r}, not a {kind.__name__}")
        return value

    def pair(self, key):
        value = self.get_value(key, list)
        if len(value) != 2 or not all(isinstance(item, (int, float)) for item in value):
            raise OutlineError(f"{self.path}: {key} of [{self.name}] is {value!r}, not two numbers")
        return (float(value[0]), float(value[1]))

    def choice(self, key, choices):
        value = self.get_value(key, int if all(isinstance(item, int) for item in choices) else str)
        if value not in choices:
            raise OutlineError(f"{self.path}: {key} of [{self.name}] is {value!r}, not one of {', '.join(map(str, choices))}")
        return value


def read_outline(path, name):
    """One table of the outlines file, read by the same line rules as the flow's reader."""
    tables = {}
    table = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            found = TABLE.match(line)
            if found:
                table = tables.setdefault(found.group(1), {})
                continue
            found = SETTING.match(line)
            if not found or table is None:
                raise OutlineError(f"{path} line {number}: cannot read '{line}'")
            table[found.group(1)] = _value(found.group(2), f"{path} line {number}")
    if name not in tables:
        raise OutlineError(f"{path} has no [{name}] table")
    return Outline(path, name, tables[name])


def tcl_settings(path):
    """The literal 'set name value' lines of a Tcl settings file."""
    values = {}
    with open(path) as settings:
        for line in settings:
            found = re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line.strip())
            if found and "[" not in found.group(2) and "$" not in found.group(2):
                values[found.group(1)] = found.group(2).strip("{}")
    return values


class Regions:
    """Bands, center columns, pin channels, the room under the table SRAM and the register strip of
    a placed layout, found from its SRAM boxes (name: (master, box)), in um. Each SRAM row spans its
    tile SRAMs' height, and its pin channels span that height too."""

    def __init__(self, outline, core, srams):
        left, bottom, right, top = core
        tiles = {name: box for name, (master, box) in srams.items() if master == TILE_SRAM}
        tables = [box for master, box in srams.values() if master == TABLE_SRAM]
        if not tiles or len(tables) != 1:
            raise OutlineError(f"the layout has {len(tiles)} tile SRAMs and {len(tables)} table SRAMs")
        table = tables[0]
        bottoms = sorted({round(box[1], 3) for box in tiles.values()}, reverse=True)
        rows = outline.choice("sram_rows", (1, 2))
        if len(bottoms) != rows:
            raise OutlineError(f"the layout's tile SRAMs stand at {len(bottoms)} heights, where the {outline.name} outline has {rows} SRAM rows")
        names = ["north", "south"] if rows == 2 else [""]
        self.rest = "SRAM rows" if rows == 2 else "SRAM row"
        self.rows = []
        self.boxes = []

        for row_name, row_bottom in zip(names, bottoms):
            members = sorted((box for box in tiles.values() if round(box[1], 3) == row_bottom), key=lambda box: box[0])
            row_top = max(box[3] for box in members)
            prefix = row_name + " " if row_name else ""
            self.rows.append((row_name, row_bottom, row_top))

            # Center column: the widest gap between tile SRAMs
            widest = max(zip(members, members[1:]), key=lambda pair: pair[1][0] - pair[0][2], default=None)
            if widest is None or widest[1][0] <= widest[0][2]:
                raise OutlineError(f"the {prefix}SRAM row has no center column")
            self.boxes.append((prefix + "center column", (widest[0][2], row_bottom, widest[1][0], row_top)))

            # Pin channels between SRAMs, and between an SRAM and the core's edge
            holds_table = row_bottom < table[3] and table[1] < row_top
            obstacles = sorted(members + ([table] if holds_table else []), key=lambda box: box[0])
            edges = [(left, left)] + [(box[0], box[2]) for box in obstacles] + [(right, right)]
            for west, east in zip(edges, edges[1:]):
                if 0 < east[0] - west[1] < CHANNEL_WIDTH:
                    self.boxes.append(("pin channels", (west[1], row_bottom, east[0], row_top)))

            # Under the table; in a row without it, the register strip east of the last SRAM
            if holds_table and table[1] > row_bottom:
                self.boxes.append(("under the table", (table[0], row_bottom, table[2], table[1])))
            elif not holds_table and right - members[-1][2] >= CHANNEL_WIDTH:
                self.boxes.append(("register strip", (members[-1][2], row_bottom, right, row_top)))

        # Bands across the core's width between and beside the rows
        spans = [top] + [edge for row_name, row_bottom, row_top in self.rows for edge in (row_top, row_bottom)] + [bottom]
        bands = ["north band", "middle band", "south band"] if rows == 2 else ["north band", "south band"]
        for band, (band_top, band_bottom) in zip(bands, zip(spans[::2], spans[1::2])):
            self.boxes.append((band, (left, band_bottom, right, band_top)))
        order = ["north band", "north center column", "middle band", "south center column", "center column", "south band",
                 "register strip", "under the table", "pin channels", self.rest]
        self.names = [name for name in order if name == self.rest or any(box_name == name for box_name, box in self.boxes)]

    def region_of(self, x, y):
        for name, (left, bottom, right, top) in self.boxes:
            if left <= x <= right and bottom <= y <= top:
                return name
        return self.rest

    def free_area(self, rows, row_height):
        """Row area in each region, where the rows are already cut around the SRAMs' keep-outs.
        Boxes of the bands and the rows meet on an edge, which a row never straddles."""
        areas = dict.fromkeys(self.names, 0.0)
        for site, row_left, row_bottom, row_right in rows:
            strip = row_height * (row_right - row_left)
            for name, (left, bottom, right, top) in self.boxes:
                width = min(right, row_right) - max(left, row_left)
                height = min(top, row_bottom + row_height) - max(bottom, row_bottom)
                if width > 0 and height > 0:
                    areas[name] += width * height
                    strip -= width * height
            areas[self.rest] += max(0.0, strip)
        return areas
