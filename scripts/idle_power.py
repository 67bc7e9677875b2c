#!/usr/bin/env python3
# Idle power against full load

import argparse
import collections
import json
import re
import sys

LIMIT = 0.15

# Counted apart from the standard cells, as the specification plans them
SRAM_MW = {"tile SRAMs": 8 * 4.0, "table SRAM": 2.0}

# Pins without activity of their own may not exceed this share, or the figures mean little
UNANNOTATED_SHARE = 0.01


class PowerError(Exception):
    pass


def bench_figures(path):
    """The FIGURE lines of a testbench run, which must have passed."""
    with open(path) as log:
        text = log.read()
    if not re.search(r"^BENCH PASS\s*$", text, re.MULTILINE) or "BENCH FAIL" in text:
        raise PowerError(f"{path}: the testbench did not pass, so its activity is no measure")
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (-?[0-9.]+)\s*$", text, re.MULTILINE)}


def group_power(prefix):
    """Standard-cell and SRAM power of a run in mW, by group."""
    with open(prefix + ".json") as report:
        groups = json.load(report)
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
        if name not in groups or "total" not in groups[name]:
            raise PowerError(f"{prefix}.json has no total for {name}")
    power = {name: 1000 * groups[name]["total"] for name in groups}
    power["cells"] = power["Total"] - power["Macro"] - power.get("Pad", 0.0)
    return power


def annotation(prefix):
    counts = {}
    with open(prefix + ".annotation.txt") as report:
        for line in report:
            words = line.split()
            if len(words) == 2 and words[1].isdigit():
                counts[words[0]] = int(words[1])
            elif words:
                raise PowerError(f"{prefix}.annotation.txt: cannot read '{line.strip()}'")
    if "unannotated" not in counts:
        raise PowerError(f"{prefix}.annotation.txt has no count of unannotated pins")
    return counts["unannotated"], sum(counts.values())


def breakdown(prefix):
    """Power in mW by kind of cell, and the cells that burn most, SRAMs left out."""
    kinds = {}
    with open(prefix + ".kinds.tsv") as table:
        for line in table:
            name, kind = line.rstrip("\n").split("\t")
            kinds[name.replace("\\", "")] = kind
    by_kind = collections.Counter()
    cells = []
    with open(prefix + ".instances.txt") as report:
        for line in report:
            words = line.split()
            if not words or words[0] in ("Internal", "Power") or set(line.strip()) == {"-"}:
                continue
            if len(words) != 5 or not all(re.match(r"-?\d", word) for word in words[:4]):
                raise PowerError(f"{prefix}.instances.txt: cannot read '{line.strip()}'")
            name = words[4].replace("\\", "")
            if name not in kinds:
                raise PowerError(f"{prefix}.instances.txt names {name}, which the layout does not have")
            if kinds[name] == "SRAM":
                continue
            total = 1000 * float(words[3])
            by_kind[kinds[name]] += total
            cells.append((total, name, kinds[name]))
    if not cells:
        raise PowerError(f"{prefix}.instances.txt lists no cells")
    return by_kind, sorted(cells, reverse=True)


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power at idle against full load, from the testbench's activity.")
    parser.add_argument("--idle", required=True, help="prefix of the idle run's power reports")
    parser.add_argument("--workload", required=True, help="prefix of the workload run's power reports")
    parser.add_argument("--idle-log", required=True)
    parser.add_argument("--workload-log", required=True)
    parser.add_argument("--load-target", type=float, help="most standard-cell power at full load, in mW")
    parser.add_argument("--idle-target", type=float, help="most standard-cell power at idle, in mW")
    parser.add_argument("--scale", type=float, default=1.0, help="damage: every cell's power times this")
    args = parser.parse_args()

    try:
        idle_figures = bench_figures(args.idle_log)
        load_figures = bench_figures(args.workload_log)
        idle = group_power(args.idle)
        load = group_power(args.workload)
        for prefix in (args.idle, args.workload):
            unannotated, pins = annotation(prefix)
            if unannotated > UNANNOTATED_SHARE * pins:
                raise PowerError(f"{unannotated} of {pins} pins have no activity from the simulation in {prefix}")
        idle_kinds, idle_cells = breakdown(args.idle)
        with open(args.idle + ".stage.txt") as stage:
            tree = stage.read().split()
        if tree[:1] != ["clock_tree"] or tree[1:2] not in (["built"], ["missing"]):
            raise PowerError(f"{args.idle}.stage.txt does not say whether the clock tree is built")
        load_kinds, load_cells = breakdown(args.workload)
        for power in (idle, load):
            for name in power:
                power[name] *= args.scale
    except (OSError, ValueError, KeyError, PowerError) as error:
        print(f"idle-power: FAIL, cannot run: {error}")
        return 2

    # The windows
    idle_ns = idle_figures.get("idle_end_ns", 0) - idle_figures.get("idle_start_ns", 0)
    load_ns = load_figures.get("activity_end_ns", 0) - load_figures.get("activity_start_ns", 0)
    valid = load_figures.get("activity_valid_cycles", 0)
    print(f"idle-power: idle window {idle_ns:.0f} ns, workload window {load_ns:.0f} ns with pix_valid in {valid:.0f} cycles")
    if idle_ns <= 0 or load_ns <= 0 or valid < 0.95 * load_ns:
        print("idle-power: FAIL, cannot run: a window is empty, or the workload window is not at full load")
        return 2

    # Both runs by group, and the ratio
    for name, power in (("idle", idle), ("full load", load)):
        print(f"idle-power: {name}: standard cells {power['cells']:.3f} mW (sequential {power['Sequential']:.3f}, "
              f"combinational {power['Combinational']:.3f}, clock {power['Clock']:.3f}); SRAMs by their models {power['Macro']:.3f} mW, not counted")
    print("idle-power: SRAMs counted apart as planned, " + ", ".join(f"{name} {mw:.0f} mW" for name, mw in SRAM_MW.items()))
    ratio = idle["cells"] / load["cells"]
    ratio_met = ratio <= LIMIT
    passed = ratio_met
    if args.scale != 1.0:
        print(f"idle-power: damage, every cell's power times {args.scale}")

    # Release targets on top of the ratio
    for name, power, target in (("full load", load, args.load_target), ("idle", idle, args.idle_target)):
        if target is None:
            continue
        met = power["cells"] <= target
        passed = passed and met
        print(f"idle-power: {'PASS' if met else 'MISS'}, {name} {power['cells']:.3f} mW against the release target of at most {target:.2f} mW")
    print("idle-power: idle by kind of cell: " + ", ".join(f"{kind} {mw:.3f} mW" for kind, mw in idle_kinds.most_common()))
    if not passed:
        print("idle-power: cells that burn most at idle:")
        for total, name, kind in idle_cells[:15]:
            print(f"idle-power:   {total:.4f} mW  {kind:12s}  {name}")
    if tree[1] == "missing":
        print("idle-power: note, the layout has no clock tree yet, so the tree's power, which runs at idle, is left out of both figures")
    print(f"idle-power: {'PASS' if ratio_met else 'MISS'}, idle {idle['cells']:.3f} mW is {100 * ratio:.1f}% of full load "
          f"{load['cells']:.3f} mW (limit {100 * LIMIT:.0f}%)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
