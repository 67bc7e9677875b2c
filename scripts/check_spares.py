#!/usr/bin/env python3
# Spare cell check and cluster report

import argparse
import collections
import math
import re
import sys

# Keep the shared module's bytecode out of the source tree
sys.dont_write_bytecode = True
from check_report import CannotRun, Report, run_check
from layout_cells import PHYSICAL_ONLY, Layout, LayoutError, box_of, lef_sizes
from cell_counts import unit_of
from outline_regions import OUTLINES, OutlineError, Regions, read_outline

# Spare cell targets
CLUSTERS = 37
# Cells of a cluster, each with its count and the inputs tied low
CLUSTER_PLAN = {
    "INVx2_ASAP7_75t_L": (2, 1), "BUFx2_ASAP7_75t_L": (1, 1), "BUFx4_ASAP7_75t_L": (1, 1),
    "NAND2x1_ASAP7_75t_L": (1, 2), "NOR2x1_ASAP7_75t_L": (1, 2), "AOI21x1_ASAP7_75t_L": (1, 3),
    "OAI21x1_ASAP7_75t_L": (1, 3), "AOI22x1_ASAP7_75t_L": (1, 4), "AO22x1_ASAP7_75t_L": (1, 4),
    "XOR2x1_ASAP7_75t_L": (1, 2), "SDFHx1_ASAP7_75t_L": (2, 1), "TIEHIx1_ASAP7_75t_L": (1, 0),
    "TIELOx1_ASAP7_75t_L": (1, 0)}
CLUSTER_CELLS = collections.Counter({master: count for master, (count, tied) in CLUSTER_PLAN.items()})
SHARE_RANGE = (0.008, 0.015)
CLUSTER_SPAN = 10.0
UNIT_DISTANCE = 40.0
CHANNEL_DISTANCE = 70.0
# Minimum clusters by region stand in the outlines file as spare_clusters_<region>
MINIMUM_KEY = re.compile(r"^spare_clusters_(\w+)$")
DAMAGES = ("no-spares", "drop-cluster", "drop-kind", "move-cluster", "unfix", "untie", "used-tied")
OUTPUT_PINS = ("Y", "QN", "H", "L")
CLUSTER_NAME = re.compile(r"^(spare_\d+)_")


# Spare regions: the pin channels and the room under the table count with the rest of the SRAM rows
def region_of(x, y, regions):
    region = regions.region_of(x, y)
    return regions.rest if region in ("pin channels", "under the table") else region


def damage(layout, kind, used, moved_cluster=None):
    spares = [component for component in layout.components if component.name.startswith("spare_")]
    if not spares:
        raise CannotRun("the layout has no spare cells to damage")
    first = moved_cluster or CLUSTER_NAME.match(spares[0].name).group(1)
    if kind == "no-spares":
        layout.components = [component for component in layout.components if not component.name.startswith("spare_")]
    elif kind == "drop-cluster":
        layout.components = [component for component in layout.components if not component.name.startswith(first + "_")]
    elif kind == "drop-kind":
        layout.components = [component for component in layout.components
                             if not (component.name.startswith(first + "_") and component.master.startswith("XOR2"))]
    elif kind == "move-cluster":
        moved = []
        for component in layout.components:
            if component.name.startswith(first + "_"):
                state, x, y, orient = component.place
                component = component._replace(place=(state, x + 60.0, y, orient))
            moved.append(component)
        layout.components = moved
    elif kind == "unfix":
        layout.components = [component._replace(place=("PLACED",) + component.place[1:]) if component.name == spares[0].name
                             else component for component in layout.components]
    elif kind == "untie":
        tie_net = next(name for name in layout.nets if name.startswith(first + "_tie"))
        layout.nets[tie_net] = layout.nets[tie_net][:-1]
    elif kind == "used-tied":
        if not used:
            raise CannotRun("the damage used-tied needs the used cells (--used)")
        cell = sorted(used)[0]
        for net, connections in layout.nets.items():
            pins = [pin for inst, pin in connections if inst == cell and pin not in OUTPUT_PINS + ("CLK", "SE", "SI")]
            if pins:
                layout.nets[net] = [connection for connection in connections if connection != (cell, pins[0])]
                layout.nets[CLUSTER_NAME.match(cell).group(1) + "_tie_low"].append((cell, pins[0]))
                return
        raise CannotRun(f"{cell} has no wired input to tie")


def check(args):
    try:
        sizes = lef_sizes(args.lef)
        outline = read_outline(args.outlines, args.outline)
        print(f"Reading {args.design}, {args.outline} outline")
        layout = Layout(args.design, sections=("COMPONENTS", "NETS"))
        used = set(open(args.used).read().split()) if args.used else set()
    except (OSError, LayoutError, OutlineError) as error:
        raise CannotRun(str(error))
    if args.used and not used:
        raise CannotRun(f"{args.used} names no cell")

    def center_of(component):
        left, bottom, right, top = box_of(component, sizes)
        return ((left + right) / 2, (bottom + top) / 2)

    # Regions of the outline around the SRAM rows, and the minimum clusters in each
    srams = [component for component in layout.components if component.master.startswith("fakeram")]
    for sram in srams:
        if sram.master not in sizes or sram.place is None:
            raise CannotRun(f"{sram.name} has no LEF size or is not placed")
    try:
        regions = Regions(outline, layout.core(), {sram.name: (sram.master, box_of(sram, sizes)) for sram in srams})
    except (OutlineError, LayoutError) as error:
        raise CannotRun(str(error))
    minimums = {}
    for key, value in outline.items():
        found = MINIMUM_KEY.match(key)
        if found:
            region = found.group(1).replace("_", " ")
            if region not in regions.names or not isinstance(value, int):
                raise CannotRun(f"{args.outlines}: {key} = {value!r} names no region of the {args.outline} outline, or no count")
            minimums[region] = value
    if not minimums:
        raise CannotRun(f"{args.outlines} gives the {args.outline} outline no spare_clusters_ minimum")

    # The moved cluster is the first of the first region with a minimum, so that the move shows
    if args.damage:
        moved = None
        if args.damage == "move-cluster":
            first_region = next(iter(minimums))
            points = collections.defaultdict(list)
            for component in layout.components:
                found = CLUSTER_NAME.match(component.name)
                if found and component.place and component.master in sizes:
                    points[found.group(1)].append(center_of(component))
            moved = next((name for name, cells in sorted(points.items())
                          if region_of(sum(x for x, y in cells) / len(cells), sum(y for x, y in cells) / len(cells), regions) == first_region), None)
            if moved is None:
                raise CannotRun(f"no cluster in the {first_region} to move")
        damage(layout, args.damage, used, moved)
        print(f"Damage: {args.damage}{f' ({moved} moved 60 um east)' if moved else ''}")

    # Spares by cluster, and the logic cells that they serve
    clusters = collections.defaultdict(list)
    logic = []
    for component in layout.components:
        if component.master not in sizes:
            raise CannotRun(f"no LEF size for {component.master}")
        if component.place is None:
            raise CannotRun(f"{component.name} is not placed")
        if component.master.startswith("fakeram"):
            continue
        found = CLUSTER_NAME.match(component.name)
        if found:
            clusters[found.group(1)].append(component)
        elif not PHYSICAL_ONLY.match(component.master):
            logic.append(component)
    if not logic:
        raise CannotRun(f"{args.design} holds {len(srams)} SRAMs and no logic cells")

    report = Report()
    spares = [cell for cells in clusters.values() for cell in cells]
    share = len(spares) / (len(spares) + len(logic))
    report.check(len(clusters) == CLUSTERS, "clusters", f"{len(clusters)} spare clusters, {CLUSTERS} planned")
    report.check(SHARE_RANGE[0] <= share <= SHARE_RANGE[1], "share",
                 f"{len(spares)} spare cells, {100 * share:.2f}% of {len(spares) + len(logic)} placed logic cells "
                 f"(planned {100 * SHARE_RANGE[0]:.1f} to {100 * SHARE_RANGE[1]:.1f}%)")

    # Kinds, fixed placement and compactness of each cluster
    wrong_kinds = []
    loose = []
    sprawling = []
    centers = {}
    for name, cells in sorted(clusters.items()):
        kinds = collections.Counter(cell.master for cell in cells)
        if kinds != CLUSTER_CELLS:
            missing = CLUSTER_CELLS - kinds
            extra = kinds - CLUSTER_CELLS
            wrong_kinds.append(f"{name} lacks {dict(missing)} has {dict(extra)}")
        loose += [cell.name for cell in cells if cell.place[0] not in ("FIXED", "FIRM")]
        points = [center_of(cell) for cell in cells]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        if max(xs) - min(xs) > CLUSTER_SPAN or max(ys) - min(ys) > CLUSTER_SPAN:
            sprawling.append(f"{name} spans {max(xs) - min(xs):.1f} x {max(ys) - min(ys):.1f} um")
        centers[name] = (sum(xs) / len(xs), sum(ys) / len(ys))
    report.check(not wrong_kinds, "kinds", f"{len(clusters) - len(wrong_kinds)} of {len(clusters)} clusters hold "
                 f"{sum(CLUSTER_CELLS.values())} cells of {len(CLUSTER_CELLS)} kinds{': ' + '; '.join(wrong_kinds[:3]) if wrong_kinds else ''}")
    report.check(not loose, "fixed", f"{len(spares) - len(loose)} of {len(spares)} spare cells fixed{': ' + ', '.join(loose[:3]) if loose else ''}")
    report.check(not sprawling, "compact", f"every cluster within {CLUSTER_SPAN:.0f} x {CLUSTER_SPAN:.0f} um"
                 if not sprawling else '; '.join(sprawling[:3]))

    # Regions that need them most
    counts = collections.Counter(region_of(x, y, regions) for x, y in centers.values())
    short = [f"{counts[region]} of {minimum} in the {region}" for region, minimum in minimums.items() if counts[region] < minimum]
    held = ", ".join(f"{count} in the {region}" for region, count in sorted(counts.items())) or "no cluster"
    report.check(not short, "regions", held + (f"; short: {', '.join(short)}" if short else ""))

    # Distance from every logic cell of each unit to its nearest cluster, with a looser bound in the
    # narrow channels beside the SRAMs, which hold their hold buffers and no cluster
    far = {"field": {}, "channels": {}}
    if not centers:
        report.check(False, "spacing", "no cluster to measure from")
    else:
        for cell in logic:
            unit = unit_of(cell.name, cell.master)
            if unit.startswith("("):
                continue
            x, y = center_of(cell)
            place = "channels" if regions.region_of(x, y) == "pin channels" else "field"
            distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centers.values())
            if distance > far[place].get(unit, (0.0, ""))[0]:
                far[place][unit] = (distance, cell.name)
        for place, bound in (("field", UNIT_DISTANCE), ("channels", CHANNEL_DISTANCE)):
            if not far[place]:
                report.check(place == "channels", f"spacing in the {place}", "no unit cells")
                continue
            worst = max(far[place].items(), key=lambda item: item[1][0])
            over = [unit for unit, (distance, name) in far[place].items() if distance > bound]
            report.check(not over, f"spacing in the {place}", f"{len(far[place]) - len(over)} of {len(far[place])} units have "
                         f"every cell within {bound:.0f} um of a cluster; farthest {worst[1][0]:.1f} um ({worst[1][1]})"
                         f"{'; over: ' + ', '.join(over[:4]) if over else ''}")

    # Inputs tied low through the cluster's own tie cell, clocks and scan enables live, outputs open.
    # A cell that an ECO uses has no input tied and drives a net.
    if used:
        unknown = used - {cell.name for cells in clusters.values() for cell in cells}
        report.check(not unknown, "used cells", f"{len(used) - len(unknown)} of {len(used)} used cells are spare cells of the layout"
                     f"{': missing ' + ', '.join(sorted(unknown)[:3]) if unknown else ''}")
    pins = collections.defaultdict(dict)
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst.startswith("spare_"):
                pins[inst][pin] = net
    untied = []
    for name, cells in sorted(clusters.items()):
        tie = f"{name}_tie_low"
        drivers = [inst for inst, pin in layout.nets.get(tie, []) if pin == "L"]
        if len(drivers) != 1 or not drivers[0].startswith(name + "_tielo"):
            untied.append(f"{tie} has drivers {drivers}")
        for cell in cells:
            connected = pins[cell.name]
            tied = sorted(pin for pin, net in connected.items() if net == tie and pin != "L")
            if cell.name in used:
                outputs = [pin for pin in connected if pin in OUTPUT_PINS]
                if tied or not outputs:
                    untied.append(f"{cell.name}, used, has {len(tied)} inputs tied and {len(outputs)} outputs wired")
                continue
            expected = CLUSTER_PLAN.get(cell.master, (0, 0))[1]
            if len(tied) != expected:
                untied.append(f"{cell.name} has {len(tied)} inputs tied, {expected} planned")
            if cell.master.startswith("SDFH"):
                for pin in ("CLK", "SE"):
                    if connected.get(pin, tie) == tie:
                        untied.append(f"{cell.name}/{pin} on {connected.get(pin)}")
            elif [pin for pin in connected if pin not in tied and not (pin == "L" and connected[pin] == tie)]:
                untied.append(f"{cell.name} drives or reads {', '.join(sorted(set(connected) - set(tied)))}")
    used_note = f", and the {len(used)} used cells wired with no input tied" if used else ""
    report.check(not untied, "ties", f"every spare input tied low by its cluster's TIELO, clocks and scan enables live, outputs open{used_note}"
                 if not untied else f"{len(untied)} faults: {'; '.join(untied[:3])}")

    if args.report:
        write_report(args, clusters, centers, regions, used)

    print(f"spare cells: {'PASS' if report.misses == 0 else 'FAIL'}, {len(clusters)} clusters, {len(spares)} cells, {100 * share:.2f}%")
    return 0 if report.misses == 0 else 1


def write_report(args, clusters, centers, regions, used):
    lines = [
        "# Spare cell clusters of dsc, generated by make views (scripts/check_spares.py) from the final layout; do not edit.",
        "# Coordinates in um from the lower-left corner of an R0 copy: cluster centers, then each cell's origin.",
        "",
        f"{'cluster':<10} {'x':>8} {'y':>8}  region",
    ]
    for name in sorted(clusters):
        x, y = centers[name]
        lines.append(f"{name:<10} {x:8.2f} {y:8.2f}  {region_of(x, y, regions)}")
    lines += ["", f"{'cell':<24} {'master':<22} {'x':>8} {'y':>8}  orientation"]
    for name in sorted(clusters):
        for cell in sorted(clusters[name], key=lambda cell: cell.name):
            state, x, y, orient = cell.place
            lines.append(f"{cell.name:<24} {cell.master:<22} {x:8.3f} {y:8.3f}  {orient}{'  used' if cell.name in used else ''}")
    if used:
        lines += ["", f"Used: {len(used)} cells, marked above; the other {sum(len(cells) for cells in clusters.values()) - len(used)} stay tied."]
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"wrote {args.report}: {len(clusters)} clusters")


def main():
    parser = argparse.ArgumentParser(description="Hold the spare cell clusters of a placed or routed DEF to their plan.")
    parser.add_argument("design", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="*", help="LEF files for cell sizes (default: the kit's)")
    parser.add_argument("--outline", choices=OUTLINES, default="landscape")
    parser.add_argument("--outlines", default="flow/outlines.toml", help="size and rules of each outline")
    parser.add_argument("--report", help="write the cluster report here")
    parser.add_argument("--damage", choices=DAMAGES, help="damage the layout as read, which the check must fail")
    parser.add_argument("--used", help="file of the spare cells that an ECO uses, one a line")
    return run_check(check, parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
