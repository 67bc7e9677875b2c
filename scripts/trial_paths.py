#!/usr/bin/env python3
"""Group the worst setup path to each end of a trial layout by path class.

Reads the table that trial_paths.tcl writes (slack in ps, start point, end point, one line an end)
and prints, for each class, the number of ends, the worst slack and the worst path's start and end.
The classes are the edges of the pipeline table in the specification (n to n+10), the units that
run beside that pipeline, and the port groups, whose budgets count from the mean clock arrival.
An end that no class takes fails the run, so a new register name cannot go uncounted.
"""

import argparse
import re
import sys

# Port groups, by the port at either end of the path
PORT_CLASSES = [
    ("ports: source stream (src_*)", r"^src_"),
    ("ports: run commands (cmd_*)", r"^cmd_"),
    ("ports: pixel port (pix_*)", r"^pix_"),
    ("ports: APB and status (apb_*, sts_*)", r"^(apb_|sts_)"),
    ("ports: scan (scan_*)", r"^scan_"),
    ("ports: resets (rst_n, presetn)", r"^(rst_n|presetn)$"),
]

# Register classes, by the end register's name, in the order of the pipeline table
REGISTER_CLASSES = [
    ("clock gate enables", r"\.u_icg/ENA$"),
    ("edge n: command register and sequence state", r"^u_cmd_in\."),
    ("edge n+1: run base, region data and row terms", r"^u_run_base\.(stage1_|lane_first|lane_end|bound_valid)"),
    ("edge n+2: run base, lane-0 terms and slopes", r"^u_run_base\.(column_base|row_base|column_slope|row_slope|base_)"),
    ("edge n+2: lane units, region choice", r"^g_lane\[\d+\]\.u_lane_unit\.stage2_"),
    ("edge n+3: lane units, clamped position", r"^g_lane\[\d+\]\.u_lane_unit\.(in_region|in_tile|source_row|source_column)"),
    ("edge n+3: window anchor, run flags", r"^u_window_anchor\.stage3_"),
    ("edge n+4: window anchor, group minimums", r"^u_window_anchor\.stage4_"),
    ("edge n+5: window anchor, bank addresses", r"^u_window_anchor\."),
    ("edge n+6: tile SRAM inputs", r"^u_tile_buffers\."),
    ("edge n+7: window and select", r"^u_window\."),
    ("edge n+8: crossbar", r"^u_crossbar\."),
    ("edge n+9: packer", r"^u_out_packer\.(pack_|out_)"),
    ("edge n+10: output register", r"^u_out_packer\.pix_"),
    ("beside the pipeline: region loader (own schedule)", r"^u_region_loader\."),
    ("beside the pipeline: tile writer", r"^u_tile_writer\."),
    ("beside the pipeline: register file", r"^u_regs\."),
    ("beside the pipeline: APB bridge", r"^u_apb_bridge\."),
    ("beside the pipeline: reset synchronizers", r"^u_(core|apb)_reset_sync\."),
    ("spare flops", r"^spare_"),
]


def classify(start, end):
    for name, pattern in PORT_CLASSES:
        if re.search(pattern, end) or re.search(pattern, start):
            return name
    for name, pattern in REGISTER_CLASSES:
        if re.search(pattern, end):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="the table of trial_paths.tcl")
    parser.add_argument("--title", default="Worst setup slack by path class")
    args = parser.parse_args()

    classes = {}
    header = ""
    with open(args.table) as table:
        for number, line in enumerate(table, 1):
            line = line.strip()
            if line.startswith("#"):
                header = line.lstrip("# ")
                continue
            if not line:
                continue
            fields = line.split()
            if len(fields) != 3:
                print(f"trial-paths: FAIL, line {number} is not 'slack start end': {line}")
                return 2
            slack, start, end = float(fields[0]), fields[1], fields[2]
            name = classify(start, end)
            if name is None:
                print(f"trial-paths: FAIL, no class takes the end {end} (line {number})")
                return 1
            entry = classes.setdefault(name, [0, None, "", ""])
            entry[0] += 1
            if entry[1] is None or slack < entry[1]:
                entry[1:] = [slack, start, end]
    if not classes:
        print("trial-paths: FAIL, no path in the table")
        return 1

    order = [name for name, _ in REGISTER_CLASSES] + [name for name, _ in PORT_CLASSES]
    print(args.title)
    print(f"({header})")
    print()
    print(f"{'Class':52} {'Ends':>5} {'Worst ps':>9}  Worst path")
    for name in order:
        if name in classes:
            count, slack, start, end = classes[name]
            print(f"{name:52} {count:5d} {slack:9.1f}  {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
