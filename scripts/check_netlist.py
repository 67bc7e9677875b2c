#!/usr/bin/env python3
# Timing netlist check

import argparse
import os
import re
import subprocess
import sys
from collections import Counter

from check_report import CannotRun, Report, run_check

DAMAGES = ("drop-net",)

# Messages that a clean read gives: STA-1122 names four XOR and XNOR cells of the fast RVT library whose
# arcs are grouped otherwise than in the slow one. The timer's own note that the design is linked from
# Liberty alone is given with --expected.
EXPECTED_CODES = ["STA-1122"]
BLACK_BOX = re.compile(r"\[WARNING STA-0198\]")


def timer_script(args, spef):
    """Read the views as a chip would, and print what the check judges on lines of its own."""
    libraries = " ".join("{" + library + "}" for library in args.lib)
    return f"""set_thread_count {args.threads}
proc messages {{step text}} {{
  foreach line [split $text \\n] {{
    if {{[regexp {{\\[(WARNING|ERROR) [A-Z]+-[0-9]+\\]}} $line]}} {{
      puts "message $step $line"
    }}
  }}
}}

puts "step liberty"
with_output_to_variable text {{
  foreach library [list {libraries}] {{
    read_liberty $library
  }}
}}
messages liberty $text

puts "step netlist"
with_output_to_variable text {{
  read_verilog {{{args.netlist}}}
  set linked [link_design {args.top}]
}}
messages link $text
puts "linked $linked"
set cells [get_cells -hierarchical * -filter "is_hierarchical == false"]
puts "cells [llength $cells]"
set boxes [dict create]
foreach cell $cells {{
  set master [get_property $cell ref_name]
  if {{[llength [get_lib_cells -quiet */$master]] == 0}} {{
    dict incr boxes $master
  }}
}}
dict for {{master count}} $boxes {{
  puts "no-model $master $count"
}}

# Read the constraints ahead of the parasitics, since a load set after read_spef is timed wrongly
puts "step constraints"
with_output_to_variable text {{
  read_sdc {{{args.sdc}}}
}}
messages constraints $text

puts "step parasitics"
with_output_to_variable text {{
  read_spef {{{spef}}}
}}
messages parasitics $text

puts "step annotation"
with_output_to_variable text {{
  report_parasitic_annotation -report_unannotated
}}
foreach line [split $text \\n] {{
  set name [string trim $line]
  if {{$name eq ""}} {{
    continue
  }}
  if {{[regexp {{^Found (\\d+) (unannotated|partially unannotated) drivers}} $name -> count kind]}} {{
    puts "annotation {{$kind}} $count"
    continue
  }}
  set object [get_ports -quiet $name]
  if {{$object eq ""}} {{
    set object [get_pins -quiet $name]
  }}
  if {{$object eq ""}} {{
    puts "unresolved $name"
    continue
  }}
  set loads 0
  foreach net [get_nets -quiet -of_objects $object] {{
    incr loads [expr {{[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}}]
  }}
  puts "unannotated $loads $name"
}}

puts "step setup"
with_output_to_variable text {{
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay
}}
foreach line [split $text \\n] {{
  if {{[string trim $line] ne ""}} {{
    puts "setup-check $line"
  }}
}}

puts "step slack"
foreach side {{max min}} {{
  set worst {{}}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {{
    set slack [get_property $path slack]
    if {{$worst eq "" || $slack < [lindex $worst 0]}} {{
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }}
  }}
  if {{$worst eq ""}} {{
    puts "slack $side none"
  }} else {{
    puts "slack $side [lindex $worst 0] [lindex $worst 1]"
  }}
}}
puts "done"
"""


def damaged_parasitics(spef, work):
    """A copy of the parasitics without the first net that joins a driver to a load."""
    copy = os.path.join(work, "damaged.spef")
    dropped, names = None, {}
    try:
        with open(spef) as source, open(copy, "w") as target:
            held = []
            for line in source:
                if dropped is None and (entry := re.match(r"(\*\d+)\s+(\S+)\s*$", line)):
                    names[entry.group(1)] = entry.group(2)
                if held:
                    held.append(line)
                    if line.startswith("*END"):
                        if dropped is None and sum(1 for entry in held if re.match(r"\*[IP] ", entry)) > 1:
                            dropped = held[0].split()[1]
                        else:
                            target.writelines(held)
                        held = []
                elif line.startswith("*D_NET") and dropped is None:
                    held = [line]
                else:
                    target.write(line)
    except OSError as error:
        raise CannotRun(f"cannot copy the parasitics: {error.strerror}")
    if dropped is None:
        raise CannotRun("the damage drop-net finds no net with a load in the parasitics")
    print(f"Damage drop-net: net {names.get(dropped, dropped)} left out of a copy of {spef}")
    return copy


def check(args):
    expected = re.compile(r"\[WARNING (" + "|".join(re.escape(code) for code in EXPECTED_CODES + args.expected) + r")\]")
    report = Report()
    for path in [args.netlist, args.sdc, args.spef] + args.lib:
        if not os.path.isfile(path):
            raise CannotRun(f"no file {path}")
    os.makedirs(args.work, exist_ok=True)
    spef = damaged_parasitics(args.spef, args.work) if args.damage else args.spef

    # Run the timer
    script = os.path.join(args.work, "read.tcl")
    with open(script, "w") as target:
        target.write(timer_script(args, spef))
    print(f"Reading {args.netlist} at {args.corner} with {len(args.lib)} Liberty files, {args.sdc} and {spef}")
    try:
        run = subprocess.run(f"{args.timer} {script}", shell=True, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the timer did not finish within {args.timeout} s")
    finally:
        if spef != args.spef:
            os.remove(spef)
    log = run.stdout + run.stderr
    with open(os.path.join(args.work, "read.log"), "w") as target:
        target.write(log)
    lines = run.stdout.splitlines()
    if run.returncode != 0 or "done" not in lines:
        last = [line for line in log.splitlines() if line.strip()][-3:]
        raise CannotRun(f"the timer ended with {run.returncode} before the end of its script: {' | '.join(last)}")

    # Sort the timer's lines by step
    messages, no_model, unannotated, counts, setup_lines, slacks = [], Counter(), [], {}, [], {}
    cells = None
    for line in lines:
        words = line.split(maxsplit=2)
        if not words:
            continue
        if words[0] == "message":
            messages.append((words[1], words[2]))
        elif words[0] == "no-model":
            no_model[words[1]] += int(words[2])
        elif words[0] == "cells":
            cells = int(words[1])
        elif words[0] == "annotation":
            found = re.match(r"annotation \{(.+)\} (\d+)$", line)
            counts[found.group(1)] = int(found.group(2))
        elif words[0] == "unannotated":
            unannotated.append((int(words[1]), words[2]))
        elif words[0] == "unresolved":
            raise CannotRun(f"the timer lists an unannotated driver that it cannot find: {line.split(maxsplit=1)[1]}")
        elif words[0] == "setup-check":
            setup_lines.append(line.split(maxsplit=1)[1])
        elif words[0] == "slack":
            found = re.match(r"slack (max|min) (?:(\S+) (\S+)|none)$", line)
            if not found:
                raise CannotRun(f"unread slack line: {line}")
            slacks[found.group(1)] = (float(found.group(2)), found.group(3)) if found.group(2) else None
    if cells is None or set(counts) != {"unannotated", "partially unannotated"} or set(slacks) != {"max", "min"}:
        raise CannotRun("the timer's output lacks the cell count, the annotation counts or the slacks")

    # Liberty and netlist read without a fault
    unread = [f"{step}: {text}" for step, text in messages
              if step in ("liberty", "link") and not expected.search(text) and not BLACK_BOX.search(text)]
    if unread:
        raise CannotRun(f"{len(unread)} faults reading the libraries or the netlist, the first: {unread[0][:160]}")
    print(f"Linked {args.top}: {cells} cells")

    # Every cell linked to a Liberty model
    boxes = ", ".join(f"{master} ({count})" for master, count in sorted(no_model.items()))
    report.check(not no_model, "cells", f"{sum(no_model.values())} without a Liberty model, left as black boxes{': ' + boxes if boxes else ''}")

    # Constraints and parasitics read without a warning
    for step, what in (("constraints", "constraints read"), ("parasitics", "parasitics read")):
        faults = [text for kind, text in messages if kind == step and not expected.search(text)]
        report.check(not faults, what, f"{len(faults)} warnings{', the first: ' + faults[0][:140] if faults else ''}")

    # Every net annotated; a driver alone on its net is an open pin
    nets = [name for loads, name in unannotated if loads > 0]
    open_pins = len(unannotated) - len(nets)
    report.check(not nets and counts["unannotated"] == len(unannotated) and counts["partially unannotated"] == 0, "annotation",
                 f"{len(nets)} nets without parasitics{' (' + ', '.join(nets[:3]) + ')' if nets else ''}, "
                 f"{counts['partially unannotated']} in part, {open_pins} open pins")

    # Every register clocked and every endpoint constrained
    report.check(not setup_lines, "constraint coverage",
                 f"{'no' if not setup_lines else len(setup_lines)} lines from the setup check"
                 f"{': ' + ' '.join(setup_lines[:3])[:160] if setup_lines else ''}")

    # Worst slack, for the record
    print()
    print(f"{'Check':8} {'Worst slack ps':>15}  Endpoint")
    for side, label in (("max", "setup"), ("min", "hold")):
        worst = slacks[side]
        print(f"{label:8} {worst[0]:>15.2f}  {worst[1]}" if worst else f"{label:8} {'none':>15}")
        if worst and worst[0] < 0:
            print(f"note  {label} slack is negative in this read")

    print()
    print(f"{'FAIL' if report.misses else 'PASS'}: {args.netlist} at {args.corner} with {os.path.basename(args.sdc)}, {report.misses} misses")
    return 1 if report.misses else 0


def main():
    parser = argparse.ArgumentParser(description="Read the timing netlist, parasitics and integration constraints as a chip would.")
    parser.add_argument("netlist")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="the kit's Liberty at the corner and the SRAM models")
    parser.add_argument("--sdc", required=True, help="integration constraints of the corner")
    parser.add_argument("--spef", required=True, help="parasitics of the corner")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--expected", nargs="*", default=[], help="codes of the timer's own warnings that a clean read gives")
    parser.add_argument("--work", required=True, help="folder for the script and the timer's log")
    parser.add_argument("--top", default="dsc")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--damage", choices=DAMAGES, help="damage the parasitics first; the check must then miss")
    args = parser.parse_args()
    return run_check(check, args)


if __name__ == "__main__":
    sys.exit(main())
