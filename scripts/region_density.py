#!/usr/bin/env python3
# Placement density by region

import argparse
import collections
import sys

# Keep the shared modules' bytecode out of the source tree
sys.dont_write_bytecode = True
from cell_counts import unit_of
from layout_cells import PHYSICAL_ONLY, Layout, LayoutError, box_of, lef_sizes
from outline_regions import OUTLINES, OutlineError, Regions, read_outline


def heading(region):
    words = region.split()
    return " ".join(words[:-1]), words[-1]


def main():
    parser = argparse.ArgumentParser(description="Report standard-cell density and each unit's cell area by region of a placed DEF.")
    parser.add_argument("design", help="placed DEF")
    parser.add_argument("--outline", choices=OUTLINES, default="landscape")
    parser.add_argument("--outlines", default="flow/outlines.toml", help="size and rules of each outline")
    parser.add_argument("--lef", nargs="*", help="LEF files for cell sizes (default: the kit's)")
    args = parser.parse_args()

    try:
        sizes = lef_sizes(args.lef)
        outline = read_outline(args.outlines, args.outline)
        print(f"Reading {args.design}, {args.outline} outline", file=sys.stderr)
        layout = Layout(args.design)
        missing = sorted({component.master for component in layout.components if component.master not in sizes})
        if missing:
            raise LayoutError(f"no LEF size for {', '.join(missing[:3])}")
        srams = {component.name: (component.master, box_of(component, sizes))
                 for component in layout.components if component.master.startswith("fakeram") and component.place}
        regions = Regions(outline, layout.core(), srams)
    except (OSError, LayoutError, OutlineError) as error:
        print(f"cannot run: {error}", file=sys.stderr)
        return 2

    heights = sorted({row[2] for row in layout.rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    free = regions.free_area(layout.rows, row_height)

    # Each cell counts in the region of its center; taps, end caps, fillers and decaps stay apart.
    # A floorplan holds unplaced cells, which are counted and left out.
    unplaced = [component for component in layout.components if component.place is None]
    counts = collections.Counter()
    areas = collections.Counter()
    physical = collections.Counter()
    unit_areas = collections.defaultdict(collections.Counter)
    for component in layout.components:
        if component.master.startswith("fakeram") or component.place is None:
            continue
        left, bottom, right, top = box_of(component, sizes)
        region = regions.region_of((left + right) / 2, (bottom + top) / 2)
        area = (right - left) * (top - bottom)
        if PHYSICAL_ONLY.match(component.master):
            physical[region] += area
            continue
        unit = "(spare cells)" if component.name.startswith("spare_") else unit_of(component.name, component.master)
        counts[region] += 1
        areas[region] += area
        unit_areas[unit][region] += area
    shown = [region for region in regions.names if region != regions.rest or free[region] > 0.01 or counts[region] > 0]

    title = f"Standard-cell density by region, {args.design}, {args.outline} outline"
    print(title)
    print()
    print("Cells count in the region of their centers. Taps, end caps, fillers and decaps are left out of the")
    print("cells and the density, and shown apart as tap and fill area. Free area is the row area, which the")
    print("flow cuts around the SRAMs' keep-outs.")
    if unplaced:
        print(f"{len(unplaced)} cells are not placed and left out, such as {unplaced[0].name}.")
    print()
    print(f"{'Region':<22}{'Free um2':>11}{'Cells':>9}{'Area um2':>11}{'Density':>9}{'Tap/fill um2':>14}")
    for region in shown:
        density = f"{100.0 * areas[region] / free[region]:.1f}%" if free[region] > 0 else "-"
        print(f"{region:<22}{free[region]:>11.1f}{counts[region]:>9}{areas[region]:>11.1f}{density:>9}{physical[region]:>14.1f}")
    total_free = sum(free.values())
    total_area = sum(areas.values())
    print(f"{'Total':<22}{total_free:>11.1f}{sum(counts.values()):>9}{total_area:>11.1f}{100.0 * total_area / total_free:>8.1f}%"
          f"{sum(physical.values()):>14.1f}")
    print()

    # Units by region, largest first
    print("Cell area of each unit by region, um2")
    print()
    width = max(len(unit) for unit in unit_areas) + 2
    tops, bottoms = zip(*(heading(region) for region in shown))
    print((f"{'':<{width}}" + "".join(f"{text:>14}" for text in tops)).rstrip())
    print(f"{'Unit':<{width}}" + "".join(f"{text:>14}" for text in bottoms) + f"{'Total':>11}")
    for unit in sorted(unit_areas, key=lambda unit: (-sum(unit_areas[unit].values()), unit)):
        print(f"{unit:<{width}}" + "".join(f"{unit_areas[unit][region]:>14.1f}" for region in shown)
              + f"{sum(unit_areas[unit].values()):>11.1f}")
    print(f"{'Total':<{width}}" + "".join(f"{areas[region]:>14.1f}" for region in shown) + f"{total_area:>11.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
