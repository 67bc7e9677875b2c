#!/usr/bin/env bash
# Own checks on damaged inputs
set -uo pipefail

if [ $# -ne 4 ]; then
  echo "usage: $0 CHECKS_FOLDER DEF DATABASE CHAINS" >&2
  exit 2
fi
checks=$1
folder=$1/bad
design=$2
database=$3
chains=$4
make_command=${MAKE:-make}
missed=0

# Run one check on a damaged input; it must end in a miss
expect_miss() {
  local name=$1
  shift
  local status=0
  "$@" > "$folder/$name.log" 2>&1 || status=$?
  if [ "$status" -ne 0 ] && grep -q "MISS" "$folder/$name.log"; then
    echo "own-checks-bad: $name caught (exit $status)"
    grep -m 2 "MISS" "$folder/$name.log" | sed 's/^/    /'
  else
    echo "own-checks-bad: $name NOT caught (exit $status), see $folder/$name.log"
    missed=$((missed + 1))
  fi
}

rm -rf "$folder"
mkdir -p "$folder"

# Rows twice as long, so the core doubles
echo "own-checks-bad: writing damaged inputs into $folder"
awk '/^ROW / { $8 = 2 * $8 } { print }' "$design" > "$folder/wide_core.def"
expect_miss utilization python3 scripts/utilization.py "$folder/wide_core.def"

# Every LVT and RVT cell turned into SLVT
sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/(_ASAP7_75t_)(L|R)( |$)/\1SL\3/' "$design" > "$folder/slvt_cells.def"
expect_miss slvt-share python3 scripts/slvt_share.py "$folder/slvt_cells.def"

# No reset at all, so the control outputs stay unknown
expect_miss x-check "$make_command" --no-print-directory x-check CHECKS_DIR="$folder/x-check" XCHECK_ARGS=+skip_reset

# One scan flop whose scan enable is tied low: the chain table still matches, the shift does not
"$make_command" --no-print-directory "$folder/stage.v" CHECKS_DIR="$folder" CHECK_DB="$database" > "$folder/stage.log" 2>&1
awk 'BEGIN { done = 0 } /^ *SDFH/ && !done { found = 1 } found && !done && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)"); done = 1 } { print }' \
  "$folder/stage.v" > "$folder/scan_enable_low.v"
expect_miss scan-shift-enable "$make_command" --no-print-directory scan-shift CHECKS_DIR="$folder/scan-enable" SCAN_CHAINS="$chains" CHECK_NETLIST="$folder/scan_enable_low.v"

# Two neighbours of chain 0 swapped in the chain table
python3 - "$chains" "$folder/scan_chains_swapped.txt" <<'SWAP'
import re, sys
lines = open(sys.argv[1]).read().splitlines()
rows = {}
for index, line in enumerate(lines):
    fields = re.split(r"[\s,]+", line.split("#", 1)[0].strip())
    if len(fields) == 4 and fields[0] == "0" and fields[1] in ("1", "2"):
        rows[fields[1]] = (index, fields)
first, second = rows["1"], rows["2"]
lines[first[0]] = " ".join(first[1][:2] + [second[1][2], first[1][3]])
lines[second[0]] = " ".join(second[1][:2] + [first[1][2], second[1][3]])
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
SWAP
expect_miss scan-shift-order "$make_command" --no-print-directory scan-shift CHECKS_DIR="$folder/scan-order" CHECK_NETLIST="$folder/stage.v" SCAN_CHAINS="$folder/scan_chains_swapped.txt"

# Full-load activity given as the idle run's, from the reports of the check's own run
if [ ! -f "$checks/idle-power/workload.json" ]; then
  "$make_command" --no-print-directory idle-power CHECKS_DIR="$checks" > "$folder/idle-power-run.log" 2>&1
fi
expect_miss idle-power python3 scripts/idle_power.py --idle "$checks/idle-power/workload" --workload "$checks/idle-power/workload" \
  --idle-log "$checks/idle-power/idle.log" --workload-log "$checks/idle-power/workload.log"

# Every cell's power a tenth higher, which the ratio does not see and the release targets do
expect_miss power-targets python3 scripts/idle_power.py --idle "$checks/idle-power/idle" --workload "$checks/idle-power/workload" \
  --idle-log "$checks/idle-power/idle.log" --workload-log "$checks/idle-power/workload.log" \
  --load-target "${POWER_LOAD_TARGET:-19.4}" --idle-target "${POWER_IDLE_TARGET:-1.99}" --scale 1.1

# A register of the command unit given a nanosecond of setup uncertainty
expect_miss control-slack "$make_command" --no-print-directory control-slack CHECKS_DIR="$folder/control" CHECK_DB="$database" CONTROL_DAMAGE=1

# One port register moved to the root of the clock
expect_miss clock-ports "$make_command" --no-print-directory clock-ports CHECKS_DIR="$folder/clock" CHECK_DB="$database" CLOCK_CORNERS=SS CLOCK_DAMAGE=1

echo "own-checks-bad: $((9 - missed)) passed, $missed failed"
[ "$missed" -eq 0 ]
