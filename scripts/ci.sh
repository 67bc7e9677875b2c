#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail

ci_dir=${CI_DIR:-build/ci}
jobs=${CI_JOBS:-8}
passed=0
run_start=$SECONDS

# Keep the settings of the calling make away from the steps' own make calls
unset MAKEFLAGS MFLAGS MAKELEVEL BUILD_DIR GRADE DSC_GRADE OUTLINE DSC_OUTLINE SHARED_NETLIST_DIR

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
step bridge-probe make CHECKS_DIR="$ci_dir/checks" bridge-probe
step bridge-probe-bad make CHECKS_DIR="$ci_dir/checks" bridge-probe-bad

# Each configuration from synthesis through placement, with its checks. The portrait layout takes
# the 1.0 GHz grade's netlist from that grade's build folder.
for config in dsc dsc_fast dsc_tall; do
  build_dir=$ci_dir/$config
  case $config in
    dsc_tall) settings=(GRADE=dsc OUTLINE=portrait SHARED_NETLIST_DIR="$ci_dir/dsc" BUILD_DIR="$build_dir") ;;
    *) settings=(GRADE=$config BUILD_DIR="$build_dir") ;;
  esac
  step "$config flow" make "${settings[@]}" synth floorplan place
  # The held records of the grade's synthesis are those that its netlist was built from
  if [ "$config" != dsc_tall ]; then
    step "$config hold" make "${settings[@]}" check-hold check-hold-bad
  fi
  # The flow's own checks on damaged inputs do not depend on the configuration, so they run once
  if [ "$config" = dsc ]; then
    step "$config flow-bad-inputs" make "${settings[@]}" ci-bad-inputs
  fi
  step "$config equivalence" make "${settings[@]}" equivalence
  step "$config equivalence-bad" make "${settings[@]}" equivalence-bad
  step "$config early" make "${settings[@]}" EARLY_OUT="$ci_dir/signoff-early-$config" early
  step "$config floorplan-checks" make "${settings[@]}" check-floorplan check-floorplan-bad
  step "$config spare-cells" make "${settings[@]}" check-spares check-spares-bad
done

echo "ci: all steps passed in $((SECONDS - run_start)) s"
echo "$passed passed, 0 failed"
