#!/usr/bin/env python3
# M5, M6 and M7 use over each SRAM

import argparse
import glob
import os
import re
import sys

# M6 runs east-west, M5 and M7 north-south
LAYERS = {"M6": "horizontal", "M5": "vertical", "M7": "vertical"}


class CannotRun(Exception):
    pass


def macro_sizes():
    if "FLOW_HOME" not in os.environ:
        raise CannotRun("FLOW_HOME is not set, so the kit's SRAM LEF files cannot be found")
    sizes = {}
    for path in glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/fakeram*.lef")):
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    """SRAM boxes, and the track pitch and supply straps of each layer across its tracks, in database units."""
    units, srams, section = 1000, {}, None
    straps = {layer: [] for layer in LAYERS}
    pitches = {}
    placed = re.compile(r"^\s*-\s+(\S+)\s+(fakeram\S*)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    wire = re.compile(r"\b(M[567])\s+(\d+)\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "TRACKS" and words[-2] in LAYERS and words[1] == ("Y" if LAYERS[words[-2]] == "horizontal" else "X"):
                pitches.setdefault(words[-2], int(words[6]))
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "SPECIALNETS"):
                section = None
            elif section == "COMPONENTS" and (found := placed.match(line)):
                name, master, x, y, orient = found.groups()
                if master not in sizes:
                    raise CannotRun(f"no LEF size for {master}")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    raise CannotRun(f"{name} is turned by 90 degrees")
                srams[name.replace("\\", "")] = (int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
            elif section == "SPECIALNETS" and (found := wire.search(line)):
                layer, width, x1, y1, x2, y2 = found.groups()
                x2 = int(x1) if x2 == "*" else int(x2)
                y2 = int(y1) if y2 == "*" else int(y2)
                if LAYERS[layer] == "horizontal" and y2 == int(y1):
                    straps[layer].append((min(int(x1), x2), max(int(x1), x2), int(y1), int(width)))
                elif LAYERS[layer] == "vertical" and x2 == int(x1):
                    straps[layer].append((min(int(y1), y2), max(int(y1), y2), int(x1), int(width)))
    missing = [layer for layer in LAYERS if layer not in pitches]
    if missing:
        raise CannotRun(f"{path} has no tracks on {', '.join(missing)}")
    return units, srams, straps, pitches


def read_segments(path):
    """Global route segments on each layer along its direction, as (net, start, end, track), where
    start and end run along the layer and track is the coordinate across it."""
    segments = {layer: [] for layer in LAYERS}
    net = None
    with open(path) as routes:
        for number, line in enumerate(routes, 1):
            words = line.split()
            if len(words) not in (1, 6):
                raise CannotRun(f"{path} line {number}: cannot read '{line.strip()}'")
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 6 and words[2] in LAYERS and words[5] == words[2]:
                x1, y1, x2, y2 = int(words[0]), int(words[1]), int(words[3]), int(words[4])
                if LAYERS[words[2]] == "horizontal" and y1 == y2 and x1 != x2:
                    segments[words[2]].append((net, min(x1, x2), max(x1, x2), y1))
                elif LAYERS[words[2]] == "vertical" and x1 == x2 and y1 != y2:
                    segments[words[2]].append((net, min(y1, y2), max(y1, y2), x1))
    return segments


def sram_rows(srams):
    """Rows of SRAMs that share a height, north first; each SRAM joins the first row it overlaps."""
    rows = []
    for name in sorted(srams, key=lambda name: -(srams[name][3] - srams[name][1])):
        left, bottom, right, top = srams[name]
        row = next((row for row in rows if bottom < row[2] and row[1] < top), None)
        if row is None:
            rows.append([[name], bottom, top])
        else:
            row[0].append(name)
    rows.sort(key=lambda row: -row[1])
    names = ["SRAM row"] if len(rows) == 1 else ["north row", "south row"] if len(rows) == 2 else [f"row {index + 1}" for index in range(len(rows))]
    return [(label, sorted(row[0], key=lambda name: srams[name][0])) for label, row in zip(names, rows)]


def use_over(box, layer, straps, segments, pitch):
    """Tracks, free tracks, nets and the most segments across one line over an SRAM."""
    left, bottom, right, top = box
    if LAYERS[layer] == "vertical":
        left, bottom, right, top = bottom, left, top, right
    tracks = (top - bottom) // pitch
    covered = set()
    for start, end, track, width in straps:
        if start < right and end > left and bottom <= track <= top:
            covered.update(range(max(0, (track - width // 2 - bottom) // pitch), min(tracks, (track + width // 2 - bottom) // pitch + 1)))
    free = tracks - len(covered)
    over = [(net, max(start, left), min(end, right)) for net, start, end, track in segments if start < right and end > left and bottom <= track < top]
    most = 0
    crossing = 0
    for position, step in sorted([(start, -1) for _, start, _ in over] + [(end, 1) for _, _, end in over]):
        crossing -= step
        most = max(most, crossing)
    return tracks, free, {net for net, _, _ in over}, most


def share(most, free):
    return f"{100.0 * most / free:.1f}%" if free else "no free"


def main():
    parser = argparse.ArgumentParser(description="Count the M5, M6 and M7 global routes over each SRAM and each SRAM row.")
    parser.add_argument("design", help="placed DEF")
    parser.add_argument("segments", help="global routes written by write_global_route_segments")
    args = parser.parse_args()

    print(f"Reading {args.design} and {args.segments}", file=sys.stderr)
    try:
        units, srams, straps, pitches = read_def(args.design, macro_sizes())
        if not srams:
            raise CannotRun(f"no SRAM found in {args.design}")
        segments = read_segments(args.segments)
        empty = [layer for layer in LAYERS if not segments[layer]]
        if empty:
            raise CannotRun(f"no route on {', '.join(sorted(empty))} found in {args.segments}")
    except (OSError, ValueError, CannotRun) as error:
        print(f"cannot run: {error}", file=sys.stderr)
        return 2
    rows = sram_rows(srams)

    # Each layer over each SRAM; M6 counts horizontal tracks across the SRAM's height, M5 and M7
    # vertical tracks across its width
    totals = {}
    for layer in LAYERS:
        print(f"{layer} use over each SRAM")
        print()
        print(f"{'SRAM':<60}{'Tracks':>8}{'Free':>8}{'Nets':>8}{'Most':>8}{'Use':>8}")
        for label, names in rows:
            row_tracks, row_free, row_nets, row_most = 0, 0, set(), 0
            for name in names:
                tracks, free, nets, most = use_over(srams[name], layer, straps[layer], segments[layer], pitches[layer])
                print(f"{name:<60}{tracks:>8}{free:>8}{len(nets):>8}{most:>8}{share(most, free):>8}")
                row_tracks, row_free, row_nets, row_most = row_tracks + tracks, row_free + free, row_nets | nets, row_most + most
            totals[(label, layer)] = (row_tracks, row_free, len(row_nets), row_most)
        print()

    # Sums over the SRAMs of each row, nets counted once
    print("Use over each SRAM row, summed over its SRAMs")
    print()
    print(f"{'Row':<12}{'Layer':<8}{'Tracks':>8}{'Free':>8}{'Nets':>8}{'Most':>8}{'Use':>8}")
    for label, names in rows:
        for layer in ("M5", "M6", "M7"):
            tracks, free, nets, most = totals[(label, layer)]
            print(f"{label:<12}{layer:<8}{tracks:>8}{free:>8}{nets:>8}{most:>8}{share(most, free):>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
