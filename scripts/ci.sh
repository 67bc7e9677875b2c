#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail

ci_dir=${CI_DIR:-build/ci}
jobs=${CI_JOBS:-8}
passed=0
run_start=$SECONDS

# Keep the settings of the calling make away from the steps' own make calls
unset MAKEFLAGS MFLAGS MAKELEVEL BUILD_DIR GRADE DSC_GRADE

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

# Each grade from synthesis through placement, with its checks
for grade in dsc dsc_fast; do
  build_dir=$ci_dir/$grade
  step "$grade flow" make GRADE=$grade BUILD_DIR="$build_dir" synth floorplan place
  # The flow's own checks on damaged inputs do not depend on the grade, so they run once
  if [ "$grade" = dsc ]; then
    step "$grade flow-bad-inputs" make GRADE=$grade BUILD_DIR="$build_dir" ci-bad-inputs
  fi
  step "$grade equivalence" make GRADE=$grade BUILD_DIR="$build_dir" equivalence
  step "$grade equivalence-bad" make GRADE=$grade BUILD_DIR="$build_dir" equivalence-bad
  step "$grade early" make GRADE=$grade BUILD_DIR="$build_dir" EARLY_OUT="$ci_dir/signoff-early-$grade" early
  step "$grade floorplan-checks" make GRADE=$grade BUILD_DIR="$build_dir" check-floorplan check-floorplan-bad
  step "$grade spare-cells" make GRADE=$grade BUILD_DIR="$build_dir" check-spares check-spares-bad
done

echo "ci: all steps passed in $((SECONDS - run_start)) s"
echo "$passed passed, 0 failed"
