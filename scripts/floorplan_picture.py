#!/usr/bin/env python3
# Floorplan picture by unit

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Keep the shared modules' bytecode out of the source tree
sys.dont_write_bytecode = True
from cell_counts import unit_of
from layout_cells import PHYSICAL_ONLY, Layout, LayoutError, box_of, lef_sizes

# Legend entries: label, units of cell_counts.py, colour; cells of no listed unit are "other"
SPARES = "(spare cells)"
GROUPS = (
    ("window and crossbar", ("u_window", "u_crossbar"), 0xe15759),
    ("lane units", ("g_lane[*]",), 0x4e79a7),
    ("window anchor", ("u_window_anchor",), 0xf28e2b),
    ("run base", ("u_run_base",), 0x59a14f),
    ("region loader", ("u_region_loader",), 0xb07aa1),
    ("tile writer", ("u_tile_writer",), 0x76b7b2),
    ("tile buffers", ("u_tile_buffers",), 0xedc948),
    ("command input, output packer", ("u_cmd_in", "u_out_packer"), 0x9c755f),
    ("APB bridge and registers", ("u_apb_bridge", "u_apb_reset_sync", "u_regs"), 0xff9da7),
    ("spare cells", (SPARES,), 0x000000),
    ("clock tree, buffers, other", (), 0xbab0ac),
)
OTHER = len(GROUPS) - 1

SRAM_FILL, SRAM_FRAME, INK, CORE_FRAME = 0xf2f2f2, 0x404040, 0x202020, 0x909090

# Drawing sizes in um: text height is 0.7 um per unit of magnification in the built-in font
DBU = 0.001
MARGIN = 3.0
CLOSE = 0.15
LABEL_SIZE = 4.5
LEGEND_SIZE = 4.2
LEGEND_ROW = 6.0
LEGEND_COLUMNS = 3


# Wires and cells of an ECO, drawn over the floorplan when asked for
ECO_WIRE, ECO_CELL = 0xd62728, 0x17becf
ECO_WIRE_WIDTH = 0.6


def net_segments(path, names):
    """Return each listed net's routed segments as (x1, y1, x2, y2) in um, read from the DEF."""
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    segments = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", text[start:end], re.M | re.S):
        name = match.group(1).replace("\\", "")
        if name not in names:
            continue
        found = []
        for path_text in re.split(r"\+ ROUTED|\bNEW\b", match.group(2))[1:]:
            # Patches give their corners relative to the last point and are too small to show
            path_text = re.sub(r"\bRECT\s*\([^)]*\)", "", path_text)
            x = y = None
            for point in re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", path_text):
                nx = x if point[0] == "*" else int(point[0])
                ny = y if point[1] == "*" else int(point[1])
                if x is not None and (nx, ny) != (x, y):
                    found.append((x / units, y / units, nx / units, ny / units))
                x, y = nx, ny
        segments[name] = found
    return segments


def sram_label(name, master, table_master):
    """Tile SRAMs by their bank, row and word position; the table SRAM as TABLE."""
    if master == table_master:
        return ["TABLE"]
    found = re.search(r"u_ram_(b\d+)_(r\d+)_(w\d+)", name)
    if found:
        return [part.upper() for part in found.groups()]
    return [name.removesuffix(".u_macro").split(".")[-1].upper()]


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a placed or routed DEF with the standard cells coloured by unit.")
    parser.add_argument("design", help="placed or routed DEF")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--width", type=int, default=1200, help="width in pixels")
    parser.add_argument("--table-sram", default="fakeram_256x64", help="master of the table SRAM")
    parser.add_argument("--nets", help="file of nets, one a line, whose wiring an ECO made, drawn over the cells")
    parser.add_argument("--used", help="file of the spare cells that an ECO uses, one a line")
    args = parser.parse_args()

    # Read the cell sizes and the layout
    try:
        print(f"floorplan-picture: reading {args.design}")
        sizes = lef_sizes()
        design = Layout(args.design)
        core = design.core()
    except (OSError, LayoutError) as error:
        print(f"floorplan-picture: FAIL, cannot run: {error}")
        return 2
    unknown = sorted({part.master for part in design.components if part.master not in sizes})
    unplaced = [part.name for part in design.components if part.place is None]
    if unknown or unplaced:
        print(f"floorplan-picture: FAIL, cannot run: {len(unknown)} masters without a LEF size, {len(unplaced)} components not placed")
        return 2

    # Sort the cells into the legend's groups and the SRAMs apart
    group_of = {unit: index for index, (label, units, colour) in enumerate(GROUPS) for unit in units}
    boxes = [db.Region() for group in GROUPS]
    srams = []
    hidden = 0
    for part in design.components:
        left, bottom, right, top = box_of(part, sizes)
        box = db.DBox(left, bottom, right, top)
        if part.master.startswith("fakeram"):
            srams.append((part, box))
        elif PHYSICAL_ONLY.match(part.master):
            hidden += 1
        else:
            unit = SPARES if part.name.startswith("spare_") else unit_of(part.name, part.master)
            boxes[group_of.get(unit, OTHER)].insert(box.to_itype(DBU))
    used = set(open(args.used).read().split()) if args.used else set()
    used_boxes = db.Region()
    for part in design.components:
        if part.name in used:
            left, bottom, right, top = box_of(part, sizes)
            used_boxes.insert(db.DBox(left, bottom, right, top).to_itype(DBU))
    if len(used) != used_boxes.count():
        print(f"floorplan-picture: FAIL, {used_boxes.count()} of the {len(used)} used cells are in {args.design}")
        return 2
    counts = [region.count() for region in boxes]
    if sum(counts) == 0:
        print(f"floorplan-picture: FAIL, no standard cells in {args.design}")
        return 2
    print(f"floorplan-picture: {sum(counts)} cells in {len(GROUPS)} groups, {len(srams)} SRAMs, {hidden} taps and fill cells hidden")

    # Build the drawing in a layout of its own, one layer per colour
    view = lay.LayoutView()
    index = view.create_layout(False)
    drawing = view.cellview(index).layout()
    drawing.dbu = DBU
    top_cell = drawing.create_cell("floorplan")
    view.select_cell(top_cell.cell_index(), index)
    font = db.TextGenerator.default_generator()
    layers = []

    def layer(colour, fill=True, width=1):
        number = len(layers) + 1
        layers.append((number, colour, fill, width))
        return top_cell.shapes(drawing.layer(number, 0))

    def text(shapes, string, x, y, size, centred=False):
        region = font.text(string, DBU, size)
        if centred:
            x -= region.bbox().width() * DBU / 2
        shapes.insert(region.moved(round(x / DBU), round(y / DBU)))

    # Cells by group. Gaps of up to 0.3 um between cells of one group are closed, so that a unit
    # reads as an area and the picture stays small; sparser cells still show apart.
    for (label, units, colour), region in zip(GROUPS, boxes):
        layer(colour).insert(region.sized(round(CLOSE / DBU)).sized(-round(CLOSE / DBU)))

    # An ECO's wires and the spare cells that it uses, with a margin round each cell to show
    eco_groups = []
    if args.nets:
        names = set(open(args.nets).read().split())
        segments = net_segments(args.design, names)
        if set(segments) != names or not all(segments.values()):
            print(f"floorplan-picture: FAIL, wiring found for {sum(1 for found in segments.values() if found)} of {len(names)} nets")
            return 2
        wires = layer(ECO_WIRE)
        for found in segments.values():
            for x1, y1, x2, y2 in found:
                wires.insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y2)], ECO_WIRE_WIDTH).to_itype(DBU))
        eco_groups.append((f"ECO wires, {len(names)} nets", ECO_WIRE))
        print(f"floorplan-picture: {sum(len(found) for found in segments.values())} wire segments of {len(names)} nets drawn")
    if used:
        layer(ECO_CELL).insert(used_boxes.sized(round(0.4 / DBU)))
        eco_groups.append((f"spare cells used, {len(used)}", ECO_CELL))

    # SRAMs, outlined and named
    sram_shapes = layer(SRAM_FILL)
    sram_frames = layer(SRAM_FRAME, fill=False, width=2)
    labels = layer(INK)
    pitch = LABEL_SIZE * 0.7 * 1.6
    for part, box in srams:
        sram_shapes.insert(box.to_itype(DBU))
        sram_frames.insert(box.to_itype(DBU))
        lines = sram_label(part.name, part.master, args.table_sram)
        y = box.center().y + (len(lines) - 1) * pitch / 2 - LABEL_SIZE * 0.7 / 2
        for number, string in enumerate(lines):
            text(labels, string, box.center().x, y - number * pitch, LABEL_SIZE, centred=True)

    # Die and core outlines
    left, bottom, right, top = design.die
    layer(CORE_FRAME, fill=False).insert(db.DBox(*core).to_itype(DBU))
    layer(INK, fill=False, width=2).insert(db.DBox(left, bottom, right, top).to_itype(DBU))

    # Legend below the die, in columns: two under a die narrower than 200 um, whose labels would
    # run into each other in three
    columns = LEGEND_COLUMNS if right - left >= 200 else 2
    column_width = (right - left) / columns
    swatch = LEGEND_SIZE * 0.7 * 1.4
    legend = [(label, colour) for label, units, colour in GROUPS] + eco_groups
    for number, (label, colour) in enumerate(legend):
        x = left + (number % columns) * column_width
        y = bottom - MARGIN - (number // columns + 1) * LEGEND_ROW
        layer(colour).insert(db.DBox(x, y, x + swatch, y + swatch).to_itype(DBU))
        text(labels, label.upper(), x + swatch + 1.5, y + (swatch - LEGEND_SIZE * 0.7) / 2, LEGEND_SIZE)
    legend_rows = -(-len(legend) // columns)

    # Source and die size at the right end of the last legend row, or on a row of their own
    caption = f"{os.path.basename(args.design)}, die {right - left:.2f} x {top - bottom:.2f} um".upper()
    caption_width = font.text(caption, DBU, LEGEND_SIZE).bbox().width() * DBU
    if len(legend) % columns and left + (len(legend) % columns) * column_width + 1.5 > right - caption_width:
        legend_rows += 1
    text(labels, caption, right - caption_width, bottom - MARGIN - legend_rows * LEGEND_ROW + (swatch - LEGEND_SIZE * 0.7) / 2, LEGEND_SIZE)

    # Layer colours; the view draws later layers over earlier ones
    view.clear_layers()
    for number, colour, fill, width in layers:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if fill else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()

    # Write the picture at the requested width
    area = db.DBox(left - MARGIN, bottom - 2 * MARGIN - legend_rows * LEGEND_ROW, right + MARGIN, top + MARGIN)
    height = round(args.width * area.height() / area.width())
    view.save_image_with_options(args.picture, args.width, height, 0, 1, 0, area, False)
    print(f"floorplan-picture: wrote {args.picture}, {args.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
