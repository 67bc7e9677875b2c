#!/usr/bin/env python3
# Timing models against flat timing

import argparse
import os
import re
import subprocess
import sys

from check_liberty import ARRIVAL_LINE, damage, model_ports, wrapper
from check_report import CannotRun, read_text, run_check

MODES = ("func", "shift")
KEPT = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis", "set_timing_derate", "set_load")
DROPPED = ("current_design", "set_driving_cell", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
           "set_false_path", "set_multicycle_path")
CHECK_SIDES = {"setup_rising": ("max",), "hold_rising": ("min",), "rising_edge": ("max", "min"), "combinational": ("max", "min")}
SKIPPED_TYPES = ("min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path")


def model_arcs(text, cell):
    """The model's port arcs as (port, side, clock), side max for setup and late output delays, min for hold and early
    ones. A path from an input port to an output is keyed by "from" and the input in place of the clock."""
    bits, buses = model_ports(text, cell)
    arcs = set()
    for header in re.finditer(r'^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.M):
        end = re.compile(r'^\s*(pin|bus)\s*\(', re.M).search(text, header.end())
        body = text[header.end():end.start() if end else len(text)]
        for group in re.split(r"(?=\btiming\s*\(\s*\)\s*\{)", body)[1:]:
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?\s*;', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            if kind and kind.group(1) in SKIPPED_TYPES:
                continue
            if not related or not kind:
                raise CannotRun(f"a timing group of {header.group(2)} without related_pin or timing_type")
            if kind.group(1) not in CHECK_SIDES:
                raise CannotRun(f"timing type {kind.group(1)} on {header.group(2)}, which the comparison does not read")
            if header.group(1) == "bus":
                raise CannotRun(f"timing on bus {header.group(2)}, which the comparison does not read")
            source = f"from:{related.group(1)}" if kind.group(1) == "combinational" else related.group(1)
            for side in CHECK_SIDES[kind.group(1)]:
                arcs.add((header.group(2), side, source))
    if not arcs:
        raise CannotRun("no port arcs in the model")
    return bits, buses, arcs


def comparison_sdc(view_sdc, arcs, bits, means, flat):
    """The view's clocks, case analysis, derates and loads, with each model arc's port timed from its clock's mean
    arrival. Drivers and exceptions are left out, as when the model was written."""
    text = read_text(view_sdc).replace("\\\n", " ")
    kept, dropped = [], {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in DROPPED:
            dropped[words[0]] = dropped.get(words[0], 0) + 1
        elif words[0] in KEPT:
            if not flat and re.search(r"get_(lib_cells|cells|pins|nets)\b", line):
                dropped[words[0]] = dropped.get(words[0], 0) + 1
            else:
                kept.append(line)
        else:
            raise CannotRun(f"{view_sdc}: a command that the comparison does not read: {line[:90]}")
    for port, side, clock in sorted(arc for arc in arcs if not arc[2].startswith("from:")):
        if clock not in means:
            raise CannotRun(f"no mean arrival of {clock} in the model's header")
        command = "set_input_delay" if bits[port] == "input" else "set_output_delay"
        value = means[clock] if bits[port] == "input" else -means[clock]
        kept.append(f"{command} {value:.4f} -clock [get_clocks {{{clock}}}] -{side} -add_delay [get_ports {{{port}}}]")
    return "\n".join(kept) + "\n", dropped


# Worst slack of each port by side and clock, for paths that start and end on the same clock
REPORT = r"""
foreach port [get_ports *] {
  set name [get_full_name $port]
  set where [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    foreach path [find_timing_paths $where $port -path_delay $side -group_path_count 100000 -endpoint_path_count 50] {
      set launch [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      if {$launch eq "" || $capture eq "" || [get_name $launch] ne [get_name $capture]} {
        continue
      }
      puts "figure $name $side [get_name $capture] [get_full_name [get_property $path startpoint]] [get_property $path slack]"
    }
  }
}
puts "done"
"""


def run_timer(args, work, label, lines, inputs):
    script = os.path.join(work, f"{label}.tcl")
    with open(script, "w") as target:
        target.write("\n".join(lines) + REPORT)
    print(f"Timing {label} with {args.timer}", flush=True)
    try:
        run = subprocess.run(f"{args.timer} {script}", shell=True, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{label}: the timer did not finish within {args.timeout} s")
    output = run.stdout + run.stderr
    with open(os.path.join(work, f"{label}.log"), "w") as log:
        log.write(output)
    errors = [line for line in output.splitlines() if re.search(r"\[ERROR|^Error", line)]
    if run.returncode != 0 or errors or "done" not in run.stdout.splitlines():
        raise CannotRun(f"{label}: the timer ended with {run.returncode} before the end of its script: "
                        f"{(errors or output.strip().splitlines() or ['no output'])[-1]}")
    figures = {}
    for line in run.stdout.splitlines():
        found = re.match(r"figure (\S+) (max|min) (\S+) (\S+) (\S+)$", line)
        if found:
            name, side, clock, start, slack = found.groups()
            name, start = name.replace("\\", ""), start.replace("\\", "")
            key = (name, side, f"from:{start}" if start != name and start in inputs else clock)
            figures[key] = min(float(slack), figures.get(key, float("inf")))
    return figures


def compare_mode(args, mode):
    model = os.path.join(args.views, f"dsc_{'shift_' if mode == 'shift' else ''}{args.corner}.lib")
    view_sdc = os.path.join(args.views, f"dsc_{mode}_{args.corner}.sdc")
    text = read_text(model)
    found = ARRIVAL_LINE.search(text)
    means = {clock: float(value) for clock, value in re.findall(r"(\w+)\s+(-?[\d.]+)\s*ps", found.group(1))} if found else {}
    if not means:
        raise CannotRun(f"{model} gives no mean clock arrival in its header")
    work = os.path.join(args.work, f"{mode}_{args.corner}")
    os.makedirs(work, exist_ok=True)
    if args.damage:
        text = damage(text, "output-arc", args.damage, args.damage_ps)
    bits, buses, arcs = model_arcs(text, args.cell)
    print(f"Read {model}: {len(arcs)} port arcs, mean arrival {', '.join(f'{c} {v:.2f} ps' for c, v in means.items())}")

    # Flat timing of the layout
    flat_sdc, dropped = comparison_sdc(view_sdc, arcs, bits, means, True)
    with open(os.path.join(work, "flat.sdc"), "w") as target:
        target.write(flat_sdc)
    print(f"Read {view_sdc}: left out {', '.join(f'{count} {command}' for command, count in sorted(dropped.items()))}")
    flat_lines = [f"set_thread_count {args.threads}"]
    flat_lines += [f"read_lef {{{lef}}}" for lef in args.lef]
    flat_lines += [f"read_liberty {{{lib}}}" for lib in args.lib]
    flat_lines += [f"read_verilog {{{args.netlist}}}", f"link_design {args.cell}",
                   f"read_sdc {{{os.path.join(work, 'flat.sdc')}}}", f"read_spef {{{args.spef}}}"]
    inputs = {name for name, direction in bits.items() if direction == "input"}
    flat = run_timer(args, work, "flat", flat_lines, inputs)

    # The model in a top of its own
    model_copy = os.path.join(work, "model.lib")
    with open(model_copy, "w") as target:
        target.write(text)
    with open(os.path.join(work, "top.v"), "w") as target:
        target.write(wrapper(args.cell, bits, buses))
    top_sdc, _ = comparison_sdc(view_sdc, arcs, bits, means, False)
    with open(os.path.join(work, "top.sdc"), "w") as target:
        target.write(top_sdc)
    top_lines = [f"read_liberty {{{model_copy}}}", f"read_verilog {{{os.path.join(work, 'top.v')}}}",
                 f"link_design {args.cell}_top", f"read_sdc {{{os.path.join(work, 'top.sdc')}}}"]
    top = run_timer(args, work, "model", top_lines, inputs)

    # Each model arc against the layout
    no_flat = sorted(key for key in arcs if key not in flat)
    no_top = sorted(key for key in arcs if key not in top)
    if no_flat:
        raise CannotRun(f"{mode} {args.corner}: {len(no_flat)} model arcs without a flat figure, the first: {' '.join(no_flat[0])}")
    if no_top:
        raise CannotRun(f"{mode} {args.corner}: {len(no_top)} model arcs that the top does not time, the first: {' '.join(no_top[0])}")
    flat_only = sorted({key for key in flat if key not in arcs and key[0] in bits})
    deltas = {key: top[key] - flat[key] for key in arcs}
    optimistic = max(deltas, key=lambda key: deltas[key])
    pessimistic = min(deltas, key=lambda key: deltas[key])
    over = sorted((key for key in deltas if abs(deltas[key]) > args.tolerance), key=lambda key: -abs(deltas[key]))
    print(f"{mode} {args.corner}: {len(arcs)} arcs compared, slack of the model minus that of the layout")
    for label, key in (("most optimistic", optimistic), ("most pessimistic", pessimistic)):
        port, side, clock = key
        print(f"  {label:17} {deltas[key]:+7.2f} ps  {port} {side} on {clock} (layout {flat[key]:.2f} ps, model {top[key]:.2f} ps)")
    if flat_only:
        print(f"  note  {len(flat_only)} flat figures without a model arc, the first: {' '.join(flat_only[0])}")
    for port, side, clock in over[:10]:
        print(f"MISS  {mode} {args.corner} {port} {side} on {clock}: {deltas[(port, side, clock)]:+.2f} ps")
    return len(arcs), deltas[optimistic], deltas[pessimistic], len(over)


def compare(args):
    os.makedirs(args.work, exist_ok=True)
    for path in [args.netlist, args.spef] + args.lib + args.lef:
        if not os.path.isfile(path):
            raise CannotRun(f"missing input {path}")
    rows = [(mode, *compare_mode(args, mode)) for mode in args.modes]
    print()
    print(f"{'Mode':6} {'Corner':6} {'Arcs':>5} {'Optimistic':>11} {'Pessimistic':>12} {'Over':>5}")
    for mode, count, high, low, over in rows:
        print(f"{mode:6} {args.corner:6} {count:>5} {high:>+11.2f} {low:>+12.2f} {over:>5}")
    failed = sum(row[4] for row in rows)
    print(f"{'FAIL' if failed else 'PASS'}: models at {args.corner} against flat timing, {failed} arcs beyond {args.tolerance} ps")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Compare the block's timing models with flat timing of its layout.")
    parser.add_argument("--views", required=True, help="folder with the models and view constraints")
    parser.add_argument("--corner", required=True, choices=("SS", "FF"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="extraction of the corner")
    parser.add_argument("--lib", action="append", required=True, help="the kit's Liberty of the corner, the SRAMs' too")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and SRAM LEF")
    parser.add_argument("--work", required=True)
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--cell", default="dsc")
    # The Liberty check allows 5 ps beyond a budget, and the first comparison of models and layout
    # saw up to 3.3 ps from the model's slew tables and its ideal clock edge
    parser.add_argument("--tolerance", type=float, default=5.0)
    parser.add_argument("--damage", metavar="PORT", help="slow this output's clock-to-output arcs in a copy of each model")
    parser.add_argument("--damage-ps", type=float, default=20.0)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    return run_check(compare, args)


if __name__ == "__main__":
    sys.exit(main())
