#!/usr/bin/env python3
# Timing model check

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

from check_report import CannotRun, read_text, run_check

# Port whose arcs each damage slows, by mode: a data port in the functional mode, a chain in scan shift
DAMAGES = {"func": {"output-arc": "pix_valid", "input-setup": "src_valid"},
           "shift": {"output-arc": "scan_out[0]", "input-setup": "scan_in[0]"}}
DAMAGE_KINDS = ("output-arc", "input-setup")
ARRIVAL_LINE = re.compile(r"mean clock arrival at the registers after the clock pin:(.*)", re.I)


def model_ports(text, cell):
    """Port bits of the model cell with their directions, and its buses with their ranges."""
    start = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*\{{', text, re.M)
    if not start:
        raise CannotRun(f"the model has no cell {cell}")
    ranges = {name: (int(first), int(last)) for name, first, last in
              re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;[^}]*?bit_to\s*:\s*(\d+)\s*;', text)}
    bits, buses, depth, group = {}, {}, 1, None
    for line in text[start.end():].splitlines():
        header = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if header and depth == 1:
            group = header.groups()
        direction = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if direction and group and depth == 2:
            if group[0] == "pin":
                bits[group[1]] = direction.group(1)
            else:
                buses[group[1]] = direction.group(1)
        depth += line.count("{") - line.count("}")
        if depth == 1:
            group = None
        if depth == 0:
            break
    for name, direction in buses.items():
        if name not in ranges:
            raise CannotRun(f"bus {name} has no type with its range")
        first, last = ranges[name]
        for index in range(min(first, last), max(first, last) + 1):
            bits[f"{name}[{index}]"] = direction
    if not bits:
        raise CannotRun(f"cell {cell} has no pins")
    return bits, {name: ranges[name] for name in buses}


def wrapper(cell, bits, buses):
    """A top netlist with one instance of the model, port for port."""
    names = sorted(buses) + sorted(name for name in bits if "[" not in name)
    lines = [f"module {cell}_top ({', '.join(names)});"]
    for name in names:
        direction = bits[f"{name}[{buses[name][0]}]"] if name in buses else bits[name]
        width = f"[{buses[name][0]}:{buses[name][1]}] " if name in buses else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  {cell} u_{cell} ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def budgets(limits, mode, bits):
    """Input and output windows in ps for each port bit, from the first [[timing.port]] entry of the mode that names it."""
    found = {}
    for name in bits:
        base = name.split("[")[0]
        for entry in limits.get("timing", {}).get("port", []):
            if "modes" in entry and mode not in entry["modes"]:
                continue
            patterns = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
            key = "input_ns" if bits[name] == "input" else "output_ns"
            if key in entry and any(fnmatch.fnmatchcase(base, pattern) or fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                found[name] = tuple(round(1000 * value, 3) for value in entry[key])
                break
    return found


def integration_constraints(text, cell, arrivals):
    """The integration SDC for a top with the model: each delay from a register inside the block counts from the
    model's clock pin plus the mean arrival, and lines that name cells inside the block are left out."""
    text = text.replace("\\\n", " ")
    clock_ports = dict(re.findall(r"create_clock\s+-name\s+(\S+).*?\[get_ports\s+\{?([^}\]]+)\}?\]", text))
    kept, dropped, delays = [], [], {}
    constants = set(re.findall(r"set_case_analysis\s+\S+\s+\[get_ports\s+\{([^}]+)\}\]", text))
    for line in text.splitlines():
        command = line.split()[0] if line.split() else ""
        if not command or command.startswith("#") or command == "current_design":
            continue
        if command in ("set_input_delay", "set_output_delay"):
            found = re.match(r"(\w+)\s+(-?[\d.]+)\s+-clock\s+\[get_clocks\s+\{(\S+)\}\]\s+(.*)$", line)
            if not found:
                raise CannotRun(f"unread delay line: {line[:90]}")
            name, value, clock, rest = found.groups()
            value = float(value)
            words = rest.split()
            side = "max" if "-max" in words else "min" if "-min" in words else None
            port = re.search(r"\[get_ports\s+\{([^}]+)\}\]\s*$", rest)
            if not side or not port:
                raise CannotRun(f"delay line without -min/-max or a port: {line[:90]}")
            reference = re.search(r"-reference_pin\s+\[get_pins\s+\{[^}]+\}\]", rest)
            if reference:
                if clock not in arrivals or clock not in clock_ports:
                    raise CannotRun(f"no mean arrival or clock port for {clock}")
                # An input arrives after the register's edge, an output is required before it
                shift = arrivals[clock] if name == "set_input_delay" else -arrivals[clock]
                rest = rest.replace(reference.group(0), f"-reference_pin [get_pins {{u_{cell}/{clock_ports[clock]}}}]")
                line = f"{name} {value + shift:.4f} -clock [get_clocks {{{clock}}}] {rest}"
            for bit in port.group(1).split():
                delays[(bit, side)] = (value, clock)
            kept.append(line)
        elif re.search(r"get_(lib_cells|cells|pins|nets)\b", line):
            dropped.append(line)
        else:
            kept.append(line)
    return "\n".join(kept) + "\n", dropped, delays, constants, set(clock_ports.values())


def timer_script(cell, model, work, libraries):
    lines = [f"read_liberty {library}" for library in libraries]
    lines += [
        f"read_liberty {model}",
        f"read_verilog {work}/top.v",
        f"link_design {cell}_top",
        f"read_sdc {work}/integration.sdc",
        "foreach port [get_ports *] {",
        "  set name [get_full_name $port]",
        "  if {[get_property $port direction] eq \"input\"} { set where -from } else { set where -to }",
        "  foreach side {max min} {",
        "    set paths [find_timing_paths $where $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]",
        "    if {[llength $paths] == 0} { puts \"slack $name $side none\"; continue }",
        "    set path [lindex $paths 0]",
        "    puts \"slack $name $side [get_property $path slack] [get_full_name [get_property $path endpoint]]\"",
        "  }",
        "}",
    ]
    return "\n".join(lines) + "\n"


def time_model(args, text, label, port_count):
    """Slack of each port at the top, by max (setup) and min (hold); None where no path exists."""
    model = os.path.join(args.work, f"{label}.lib")
    with open(model, "w") as copy:
        copy.write(text)
    script = os.path.join(args.work, f"{label}.tcl")
    with open(script, "w") as target:
        target.write(timer_script(args.cell, model, args.work, args.driver_lib))
    print(f"Timing the {label} model with {args.timer}")
    try:
        run = subprocess.run([args.timer, "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"the timer did not run: {error}")
    with open(os.path.join(args.work, f"{label}.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    problems = [line for line in (run.stdout + run.stderr).splitlines() if re.search(r"\b(Error|ERROR|Warning|WARNING)\b", line)]
    if run.returncode != 0 or problems:
        raise CannotRun(f"the timer ended with {run.returncode} and {len(problems)} errors or warnings, the first: "
                        f"{problems[0] if problems else (run.stderr.strip().splitlines() or ['none'])[-1]}")
    slacks = {}
    for line in run.stdout.splitlines():
        found = re.match(r"slack (\S+) (max|min) (\S+)", line)
        if found:
            name, side, value = found.groups()
            slacks[(name, side)] = None if value == "none" else float(value)
    if len(slacks) != 2 * port_count:
        raise CannotRun(f"the timer reported {len(slacks)} slacks for {port_count} ports")
    return slacks


def damage(text, kind, pin, extra):
    """The model with one port's clock-to-output delays or setup checks made slower by extra ps."""
    start = re.search(rf'pin\s*\(\s*"{re.escape(pin)}"\s*\)\s*\{{', text)
    if not start:
        raise CannotRun(f"the damage {kind} finds no pin {pin}")
    end = re.compile(r'^\s*(pin|bus)\s*\(', re.M).search(text, start.end())
    body = text[start.end():end.start() if end else len(text)]
    groups = re.split(r"(?=\btiming\s*\(\s*\)\s*\{)", body)
    tables = 0
    for index, group in enumerate(groups):
        wanted = re.search(r"timing_type\s*:\s*(rising_edge|setup_rising)\s*;", group)
        if not wanted or wanted.group(1) != ("rising_edge" if kind == "output-arc" else "setup_rising"):
            continue
        kinds = r"cell_rise|cell_fall" if kind == "output-arc" else r"rise_constraint|fall_constraint"

        def inflate(table):
            values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + extra:.2f}", table.group(2))
            return table.group(1) + values + table.group(3)
        groups[index], count = re.subn(rf"((?:{kinds})\s*\([^)]*\)\s*\{{\s*values\s*\()(.*?)(\)\s*;)", inflate, group, flags=re.S)
        tables += count
    if tables == 0:
        raise CannotRun(f"the damage {kind} finds no table to change on {pin}")
    print(f"Damage {kind}: {extra:.1f} ps added to every entry of {tables} tables of {pin}")
    return text[:start.end()] + "".join(groups) + text[end.start() if end else len(text):]


def check(args):
    misses = []
    text = read_text(args.lib)
    os.makedirs(args.work, exist_ok=True)

    # Mean clock arrival, which the port budgets count from
    found = ARRIVAL_LINE.search(text)
    arrivals = {clock: float(value) for clock, value in re.findall(r"(\w+)\s+(-?[\d.]+)\s*ps", found.group(1))} if found else {}
    if not arrivals:
        raise CannotRun("the model's header gives no mean clock arrival at the registers")
    print(f"Read {args.lib}: mean clock arrival {', '.join(f'{clock} {value:.2f} ps' for clock, value in arrivals.items())}")

    bits, buses = model_ports(text, args.cell)
    try:
        with open(args.limits, "rb") as source:
            limits = tomllib.load(source)
        with open(args.config, "rb") as source:
            config = tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"cannot read the limits or the configuration: {error}")
    windows = budgets(limits, args.mode, bits)
    # Unread inputs, from the configuration and the files that it includes
    allowed = list(config.get("allow", []))
    included = config.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        try:
            with open(path, "rb") as source:
                allowed += tomllib.load(source).get("allow", [])
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise CannotRun(f"cannot read the included file {path}: {error}")
    unread = {name for entry in allowed if entry.get("what") == "unread_input" for name in entry.get("names", [])}

    # Integration constraints for a top with the model
    sdc, dropped, delays, constants, clocks = integration_constraints(read_text(args.sdc), args.cell, arrivals)
    print(f"Read {args.sdc}: {len(delays)} port delays, {len(dropped)} lines left out that name cells inside the block")
    for line in dropped:
        print(f"  left out: {line.strip()[:100]}")

    # A budget that names every port, as in scan shift, leaves out the clock pins
    for name in clocks:
        windows.pop(name, None)
    with open(os.path.join(args.work, "integration.sdc"), "w") as target:
        target.write(sdc)
    with open(os.path.join(args.work, "top.v"), "w") as target:
        target.write(wrapper(args.cell, bits, buses))

    # The SDC must carry the specification's windows
    unequal = []
    for name, (low, high) in sorted(windows.items()):
        given = (delays.get((name, "min"), (None,))[0], delays.get((name, "max"), (None,))[0])
        if given != (low, high):
            unequal.append(f"{name} {given} against {low, high}")
    if unequal:
        misses.append(f"{len(unequal)} ports whose SDC delays differ from the budgets, the first: {unequal[0]}")
    print(f"{'pass' if not unequal else 'MISS'}  SDC delays: {len(windows) - len(unequal)} of {len(windows)} ports at the specification's budgets")

    # Time the top. A damaged arc is made slower than its budget by twice the tolerance.
    slacks = time_model(args, text, "clean", len(bits))
    if args.damage:
        pin = DAMAGES[args.mode][args.damage]
        text = damage(text, args.damage, pin, slacks[(pin, "max")] + 2 * args.tolerance)
        slacks = time_model(args, text, "damaged", len(bits))

    # Each budget within the tolerance
    rows, missing = {}, []
    for name, window in sorted(windows.items()):
        setup, hold = slacks[(name, "max")], slacks[(name, "min")]
        if setup is None or hold is None:
            if name not in unread and name not in constants:
                missing.append(name)
            continue
        group = re.sub(r"\[\d+\]$", "", name)
        worst = rows.get(group, (window, bits[name], float("inf"), float("inf"), 0))
        rows[group] = (window, bits[name], min(worst[2], setup), min(worst[3], hold), worst[4] + 1)
    print()
    print(f"{'Port':14} {'Dir':6} {'Budget ps':>12} {'Bits':>5} {'Setup slack':>12} {'Hold slack':>11}")
    for group, (window, direction, setup, hold, count) in sorted(rows.items()):
        flag = "" if min(setup, hold) >= -args.tolerance else "  MISS"
        print(f"{group:14} {direction:6} {window[0]:>5.0f} {window[1]:>6.0f} {count:>5} {setup:>12.1f} {hold:>11.1f}{flag}")
        if flag:
            misses.append(f"{group}: setup slack {setup:.1f} ps, hold slack {hold:.1f} ps, below -{args.tolerance} ps")
    print()
    print(f"note  without an arc and listed as unread inputs: {', '.join(sorted(name for name in windows if name in unread)) or 'none'}")
    print(f"note  held constant in mode {args.mode}: {', '.join(sorted(constants)) or 'none'}")
    print(f"note  without a budget in mode {args.mode}: {', '.join(sorted(set(bits) - set(windows)))}")
    if missing:
        misses.append(f"{len(missing)} budgeted ports without an arc in the model: {', '.join(missing[:4])}")
    print(f"{'pass' if not missing else 'MISS'}  arcs: every budgeted port but the unread inputs has its check or delay")

    print()
    for miss in misses:
        print(f"MISS  {miss}")
    print(f"{'FAIL' if misses else 'PASS'}: {args.lib} at {args.corner}, {len(misses)} misses, tolerance {args.tolerance} ps")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description="Time the block's model in a top of its own and hold each port to its budget.")
    parser.add_argument("lib")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--sdc", required=True, help="integration SDC of the mode")
    parser.add_argument("--driver-lib", action="append", required=True, help="Liberty of the port driver at the corner")
    parser.add_argument("--work", required=True, help="folder for the top, its constraints and the timer's log")
    parser.add_argument("--cell", default="dsc")
    parser.add_argument("--mode", default="func", choices=sorted(DAMAGES))
    parser.add_argument("--limits", default="signoff/dsc.limits.toml")
    parser.add_argument("--config", default="signoff/dsc.toml")
    # The model and flat timing of the same layout, both counted from the mean arrival, were seen to
    # differ by up to 3.3 ps at a port, from the model's slew tables and its ideal clock edge
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps that a port may miss its budget by")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--damage", choices=DAMAGE_KINDS, help="damage the model first; the check must then miss")
    args = parser.parse_args()
    return run_check(check, args)


if __name__ == "__main__":
    sys.exit(main())
