#!/usr/bin/env python3
# Equivalence of a netlist with the RTL

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

TOP = "dsc"
CLOCKS = ["clk", "pclk"]
HELD_INPUTS = {"scan_en": 0, "scan_mode": 0}
SCAN_OUTPUTS = ["scan_out"]
X_FINDINGS = {"x", "z", "undriven", "full_case", "parallel_case"}
DAMAGED_OUTPUT = "pix_valid"
PHYSICAL_CELL = re.compile(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\n?", re.M | re.S)
SCAN_FLOP = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def say(text):
    print(f"equivalence: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def libraries():
    # Same views as the layout: the slow corner of every threshold, and the SRAMs
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    found = []
    for vt in ("L", "R", "SL"):
        found += sorted(glob.glob(f"{folder}/asap7sc7p5t_*_{vt}VT_SS_nldm_2*.lib*"))
    found += [f"{folder}/fakeram_256x128.lib", f"{folder}/fakeram_256x64.lib"]
    missing = [path for path in found if not os.path.isfile(path)]
    if len(found) < 17 or missing:
        fail(f"libraries missing under {folder}: {missing or 'fewer than 17 found'}")
    return found


def run(command, log_path, cwd=None, timeout=None):
    say(" ".join(command[:3]) + " ...")
    with open(log_path, "w") as log:
        try:
            done = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT,
                                  stdin=subprocess.DEVNULL, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s (log {log_path})")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    return done.returncode


def write_reference(args, inputs, libs):
    reference = os.path.join(inputs, "reference.v")
    command = [args.elaborator, "ref", "--top", TOP, "--threads", str(args.threads)]
    for lib in libs:
        command += ["--lib", lib]
    for port in SCAN_OUTPUTS:
        command += ["--remove-port", port]
    command += ["--findings", os.path.join(inputs, "reference.findings"), "-o", reference]
    command += args.rtl
    status = run(command, os.path.join(args.work, "reference.log"))
    if status != 0 or not os.path.isfile(reference) or not os.path.isfile(reference + ".boxes"):
        fail(f"the reference was not written (exit {status}, log {args.work}/reference.log)")
    kinds = {}
    x_places = []
    with open(os.path.join(inputs, "reference.findings")) as findings:
        for line in findings:
            kind = line.split(" ", 1)[0]
            kinds[kind] = kinds.get(kind, 0) + 1
            if kind in X_FINDINGS:
                x_places.append(line.strip())
    say(f"reference written without {', '.join(SCAN_OUTPUTS)}; findings {kinds}")

    # The job keeps golden_x at free, so the netlist has to match each of these x at every value
    if x_places:
        say(f"reference x: {'; '.join(x_places)}")
    return reference


def copy_netlist(args, inputs):
    with open(args.netlist) as source:
        text = source.read()

    # Take the scan outputs off the port list and keep them as wires
    header, separator, body = text.partition(");")
    if not separator:
        fail(f"{args.netlist} has no module header")
    for port in SCAN_OUTPUTS:
        header, removed = re.subn(rf"\s*\b{port}\b\s*,|,\s*\b{port}\b(?=\s*$)", "", header)
        output = re.compile(rf"\boutput\s+(\[[^\]]+\]\s*)?{port}\s*;")
        if re.search(rf"\bwire\s+(\[[^\]]+\]\s*)?{port}\s*;", body):
            body, declared = output.subn("", body)
        else:
            body, declared = output.subn(rf"wire \g<1>{port};", body)
        if removed != 1 or declared != 1:
            fail(f"{args.netlist}: port {port} found {removed} times in the header and declared {declared} times")
    text = header + separator + body

    # Drop the taps and fillers, which no library describes
    physical = {}

    def drop(match):
        if match.group(3).strip():
            fail(f"{args.netlist}: {match.group(1)} {match.group(2)} has pins")
        physical[match.group(1)] = physical.get(match.group(1), 0) + 1
        return ""

    text = PHYSICAL_CELL.sub(drop, text)
    if physical:
        say("netlist copy without " + ", ".join(f"{count} {cell}" for cell, count in sorted(physical.items())))

    # Tie the scan input of each flop that no chain reaches yet. With scan_en held at 0 the flop
    # never selects it, but the checker refuses an input pin without a source.
    tied = 0
    flops = 0

    def tie(match):
        nonlocal tied, flops
        flops += 1
        if ".SI(" in match.group(3):
            return match.group(0)
        tied += 1
        pins = match.start(3) - match.start(0)
        return match.group(0)[:pins] + ".SI(1'b0),\n    " + match.group(0)[pins:]

    text = SCAN_FLOP.sub(tie, text)
    say(f"netlist copy: {flops} scan flops, {tied} of them with an open scan input tied low")

    # Name each spare flop that an ECO uses after the RTL register it holds, since the checker pairs
    # registers by name
    for old, new in args.renames:
        text, count = re.subn(rf"^(\s*SDF\w+\s+){re.escape(old)}(\s*\()", lambda match: f"{match.group(1)}\\{new} {match.group(2)}",
                              text, flags=re.M)
        if count != 1:
            fail(f"{args.netlist}: {count} flops named {old}, one expected")
        say(f"netlist copy: flop {old} named {new}")

    if args.damage:
        text = damage(text)

    copy = os.path.join(inputs, os.path.basename(args.netlist))
    with open(copy, "w") as target:
        target.write(text)
    return copy


def damage(text):
    # Turn the buffer that drives one output into an inverter. A change deeper in the logic, or two
    # outputs exchanged, left the checker with no answer after 12 minutes under golden_x: dont_care:
    # with registers free it finds no trace that shows a deep difference at the ports. An inverted
    # output shows at once.
    buffer = re.compile(rf"^(\s*)BUFx(\d+)(_ASAP7_75t_\w+)(\s[^;]*?\.Y\({re.escape(DAMAGED_OUTPUT)}\)[^;]*;)", re.M)
    found = buffer.findall(text)
    if len(found) != 1:
        fail(f"cannot damage: {len(found)} buffers drive {DAMAGED_OUTPUT}, not one")
    text = buffer.sub(lambda match: f"{match.group(1)}INVx{match.group(2)}{match.group(3)}{match.group(4)}", text)
    say(f"damaged on purpose: the buffer that drives {DAMAGED_OUTPUT} is now INVx{found[0][1]}{found[0][2]}")
    return text


def write_job(args, reference, netlist, libs):
    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    boxes = reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - {quoted([os.path.relpath(reference, args.work), os.path.relpath(boxes, args.work)])}",
        f"  - {quoted([os.path.relpath(netlist, args.work), os.path.relpath(boxes, args.work)])}",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in HELD_INPUTS.items()) + "}",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'check.log'",
    ]
    if args.hints:
        lines.append(f"hints: {quoted([args.hints])}")
    job = os.path.join(args.work, "job.yaml")
    with open(job, "w") as target:
        target.write("\n".join(lines) + "\n")
    return job


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist equal to the RTL")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="working folder, emptied first")
    parser.add_argument("--hints", help="the stages that synthesis wrote")
    parser.add_argument("--damage", action="store_true", help="invert one output first; the check must then fail")
    parser.add_argument("--checker", default="eqcheck")
    parser.add_argument("--elaborator", default="gatesyn")
    parser.add_argument("--budget", type=int, default=1200, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--rename", help="file of spare flops and the RTL registers that they hold, a pair a line")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()
    args.renames = []
    if args.rename:
        try:
            lines = open(args.rename).read().split("\n")
        except OSError as error:
            fail(f"cannot read {args.rename}: {error}")
        args.renames = [tuple(line.split()) for line in lines if line.strip()]
        if not args.renames or any(len(pair) != 2 for pair in args.renames):
            fail(f"{args.rename} holds no pairs or a line that is not one")

    # Resolve every path, since the checker refuses one through a symbolic link
    args.netlist = os.path.realpath(args.netlist)
    args.rtl = [os.path.realpath(path) for path in args.rtl]
    args.hints = os.path.realpath(args.hints) if args.hints else None
    args.work = os.path.realpath(args.out)
    if not os.path.isfile(args.netlist):
        fail(f"{args.netlist} does not exist")
    if args.hints and not os.path.isdir(args.hints):
        fail(f"{args.hints} does not exist")

    # Keep the inputs one folder below the working folder, which the checker requires
    shutil.rmtree(args.work, ignore_errors=True)
    inputs = os.path.join(args.work, "inputs")
    os.makedirs(inputs)
    libs = libraries()
    reference = write_reference(args, inputs, libs)
    netlist = copy_netlist(args, inputs)
    job = write_job(args, reference, netlist, libs)
    say("job: mode replace, golden_x free, " + ", ".join(f"{name} held at {value}" for name, value in HELD_INPUTS.items()))

    name = os.path.basename(args.netlist)
    status = run([args.checker, "--config", job], os.path.join(args.work, "checker.log"),
                 cwd=args.work, timeout=args.budget + 300)
    verdict, claim = "none", ""
    report = os.path.join(args.work, "report.json")
    if os.path.isfile(report):
        with open(report) as source:
            result = json.load(source)
        verdict = result.get("verdict", "none")
        claim = result.get("claim") or result.get("why") or ""
    say(f"{name}: exit {status}, verdict {verdict}: {claim}")

    if args.damage:
        if status == 1 and verdict == "NOT-EQUIVALENT":
            say(f"PASS the damaged copy of {name} was found to differ from the RTL")
            return 0
        fail(f"the damaged copy of {name} was not found to differ (exit {status}, log {args.work}/checker.log)")

    # A pass that let an x of the RTL take any value would name golden_x in its claim
    if status == 0 and verdict == "EQUIVALENT" and "golden_x" in claim:
        fail(f"{name} passed, but not under golden_x: free")
    if status == 0 and verdict == "EQUIVALENT":
        say(f"PASS {name} equals the RTL")
        return 0
    fail(f"{name} was not proved equal to the RTL (exit {status}, log {args.work}/checker.log)")


if __name__ == "__main__":
    sys.exit(main())
