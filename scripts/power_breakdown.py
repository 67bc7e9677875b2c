#!/usr/bin/env python3
# Power breakdown of the standard cells

import argparse
import collections
import re
import sys

sys.dont_write_bytecode = True
from layout_cells import Layout, LayoutError

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
BUFFER = re.compile(r"^(BUF|HB|INV)")
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class BreakdownError(Exception):
    pass


def read_power(prefix):
    """Internal, switching and leakage power in mW of each cell, from the power report of one run."""
    kinds = {}
    with open(prefix + ".kinds.tsv") as table:
        for line in table:
            name, kind = line.rstrip("\n").split("\t")
            kinds[name.replace("\\", "")] = kind
    power = {}
    with open(prefix + ".instances.txt") as report:
        for line in report:
            words = line.split()
            if not words or words[0] in ("Internal", "Power") or set(line.strip()) == {"-"}:
                continue
            if len(words) != 5 or not all(re.match(r"-?\d", word) for word in words[:4]):
                raise BreakdownError(f"{prefix}.instances.txt: cannot read '{line.strip()}'")
            power[words[4].replace("\\", "")] = [1000 * float(word) for word in words[:3]]
    if not power:
        raise BreakdownError(f"{prefix}.instances.txt lists no cells")
    return kinds, power


def hold_targets(layout, masters):
    """The pin kinds that each hold buffer's chain ends on: scan input, data input, SRAM input or other."""
    drives = collections.defaultdict(list)
    for net, pins in layout.nets.items():
        drivers = [inst for inst, pin in pins if pin in OUTPUT_PINS and inst != "PIN"]
        for driver in drivers:
            drives[driver].extend((inst, pin) for inst, pin in pins if inst != driver)

    # Follow buffers down to the pins that end the chain
    def ends(inst, seen):
        found = set()
        for sink, pin in drives.get(inst, []):
            if sink == "PIN":
                found.add("port")
            elif BUFFER.match(masters.get(sink, "")) and not sink.startswith("clk") and sink not in seen:
                seen.add(sink)
                found |= ends(sink, seen)
            elif masters.get(sink, "").startswith("fakeram"):
                found.add("SRAM input")
            elif pin == "SI":
                found.add("scan input")
            elif pin == "D":
                found.add("data input")
            else:
                found.add("logic input")
        return found

    targets = {}
    for inst, master in masters.items():
        if inst.startswith("hold"):
            found = ends(inst, {inst})
            targets[inst] = found.pop() if len(found) == 1 else ("mixed" if found else "unloaded")
    return targets, drives


def unit_of(name, masters, drives, memo):
    """The unit of a cell: its own path, or that of the cells it drives for one that layout added."""
    if name in memo:
        return memo[name]
    memo[name] = "(layout)"
    if "." in name:
        unit = re.sub(r"\[\d+\]", "[*]", name.split(".", 1)[0])
    elif name.startswith("spare_"):
        unit = "(spares)"
    elif name.startswith("clk") or name.startswith("clkload"):
        unit = "(clock tree)"
    else:
        votes = collections.Counter(unit_of(sink, masters, drives, memo) for sink, _ in drives.get(name, []) if sink != "PIN")
        unit = votes.most_common(1)[0][0] if votes else "(top level)"
    memo[name] = unit
    return unit


def kind_of(name, master, kind, targets):
    if kind in ("clock gate", "flop", "clock buffer", "SRAM"):
        return "spare flop" if name.startswith("spare_") and kind == "flop" else kind
    if name.startswith("spare_"):
        return "spare cell"
    if name in targets:
        return "hold buffer"
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "tap and filler"
    if master.startswith("TIE"):
        return "tie cell"
    if BUFFER.match(master):
        return "buffer and inverter"
    return "combinational"


def table(title, rows, columns):
    print(title)
    width = max([len(str(row[0])) for row in rows] + [10]) + 2
    print(f"{'':<{width}}" + "".join(f"{column:>12}" for column in columns))
    for row in rows:
        print(f"{row[0]:<{width}}" + "".join(f"{value:>12}" if isinstance(value, int) else f"{value:>12.3f}" for value in row[1:]))
    print()


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power by kind, unit and threshold, at idle and full load.")
    parser.add_argument("layout", help="DEF of the layout that the power reports were made on")
    parser.add_argument("--idle", required=True, help="prefix of the idle run's reports (kinds.tsv, instances.txt)")
    parser.add_argument("--workload", required=True, help="prefix of the workload run's reports")
    args = parser.parse_args()

    try:
        print(f"power breakdown: reading {args.layout}", file=sys.stderr)
        layout = Layout(args.layout, sections=("COMPONENTS", "NETS"))
        masters = {component.name: component.master for component in layout.components}
        print("power breakdown: reading the power reports", file=sys.stderr)
        idle_kinds, idle = read_power(args.idle)
        load_kinds, load = read_power(args.workload)
    except (OSError, ValueError, LayoutError, BreakdownError) as error:
        print(f"power breakdown: FAIL, cannot run: {error}")
        return 2
    unknown = (set(idle) | set(load)) - set(masters)
    if unknown:
        print(f"power breakdown: FAIL, cannot run: {len(unknown)} cells of the power reports are not in the layout, such as {sorted(unknown)[0]}")
        return 2

    targets, drives = hold_targets(layout, masters)
    memo = {}
    rows_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
    rows_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    rows_flavor = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, master in masters.items():
        kind = kind_of(name, master, load_kinds.get(name, ""), targets)
        if kind == "SRAM":
            continue
        load_cell = load.get(name, [0.0, 0.0, 0.0])
        idle_cell = idle.get(name, [0.0, 0.0, 0.0])
        row = rows_kind[kind]
        row[0] += 1
        for index in range(3):
            row[1 + index] += load_cell[index]
        row[4] += sum(idle_cell[:2])
        row[5] += idle_cell[2]
        row[6] += sum(idle_cell)
        unit = "(clock tree)" if kind in ("clock buffer",) else unit_of(name, masters, drives, memo)
        rows_unit[unit][0] += 1
        rows_unit[unit][1] += sum(load_cell)
        rows_unit[unit][2] += sum(idle_cell)
        rows_unit[unit][3] += load_cell[2]
        flavor = FLAVORS.get(re.sub(r"^.*_ASAP7_75t_", "", master), "other")
        if not master.startswith(("TAPCELL", "FILLER")):
            rows_flavor[flavor][0] += 1
        rows_flavor[flavor][1] += load_cell[2]
        rows_flavor[flavor][2] += sum(load_cell[:2])
        rows_flavor[flavor][3] += sum(load_cell)

    # Totals and tables
    total_load = sum(row[1] + row[2] + row[3] for row in rows_kind.values())
    total_idle = sum(row[6] for row in rows_kind.values())
    leakage = sum(row[3] for row in rows_kind.values())
    order = sorted(rows_kind, key=lambda kind: -(rows_kind[kind][1] + rows_kind[kind][2] + rows_kind[kind][3]))
    table("Standard cells by kind, mW (full load: internal, switching, leakage; idle: dynamic, leakage, total)",
          [[kind, *rows_kind[kind]] for kind in order] +
          [["total", sum(row[0] for row in rows_kind.values()), *[sum(row[i] for row in rows_kind.values()) for i in range(1, 7)]]],
          ["cells", "internal", "switching", "leakage", "idle dyn", "idle leak", "idle"])
    units = sorted(rows_unit, key=lambda unit: -rows_unit[unit][1])
    table("Standard cells by unit, mW (layout-added cells go to the unit that they drive)",
          [[unit, *rows_unit[unit]] for unit in units], ["cells", "full load", "idle", "leakage"])
    table("Standard cells by threshold, mW at full load", [[flavor, *rows_flavor[flavor]] for flavor in sorted(rows_flavor)],
          ["cells", "leakage", "dynamic", "total"])
    by_target = collections.Counter(targets.values())
    hold_load = collections.Counter()
    for name, target in targets.items():
        hold_load[target] += sum(load.get(name, [0.0])[:3])
    table("Hold buffers by the pin that their chain ends on", [[target, by_target[target], hold_load[target]] for target in sorted(by_target)] +
          [["total", sum(by_target.values()), sum(hold_load.values())]], ["cells", "mW load"])
    print(f"power breakdown: standard cells {total_load:.3f} mW at full load, {total_idle:.3f} mW at idle, leakage {leakage:.3f} mW; "
          f"{sum(row[0] for row in rows_kind.values()) - rows_kind['tap and filler'][0]} placed cells besides taps and fillers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
