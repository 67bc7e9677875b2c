#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail

ci_dir=${CI_DIR:-build/ci}
jobs=${CI_JOBS:-8}
build_dir=$ci_dir/dsc
passed=0
run_start=$SECONDS

# Keep the settings of the calling make away from the steps' own make calls
unset MAKEFLAGS MFLAGS MAKELEVEL BUILD_DIR

# Run one step and stop the run at its first failure
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: step $((passed + 1)), $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    echo "ci: $name FAILED after $((SECONDS - start)) s, run stopped after $((SECONDS - run_start)) s"
    echo "$passed passed, 1 failed"
    exit 1
  fi
}

# Start the layout from an empty build folder of its own
rm -rf "$ci_dir"
mkdir -p "$ci_dir"

step cases python3 model/gen_cases.py --check
step function signoff run signoff/dsc.toml --only lock,design,bench,coverage,mutants --out "$ci_dir/signoff-function" -j "$jobs"
step flow make BUILD_DIR="$build_dir" synth floorplan place
step flow-bad-inputs make BUILD_DIR="$build_dir" ci-bad-inputs
step equivalence make BUILD_DIR="$build_dir" equivalence
step equivalence-bad make BUILD_DIR="$build_dir" equivalence-bad
step early make BUILD_DIR="$build_dir" EARLY_OUT="$ci_dir/signoff-early" early
step floorplan-checks make BUILD_DIR="$build_dir" check-floorplan check-floorplan-bad
step spare-cells make BUILD_DIR="$build_dir" check-spares check-spares-bad

echo "ci: all steps passed in $((SECONDS - run_start)) s"
echo "$passed passed, 0 failed"
