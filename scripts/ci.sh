#!/usr/bin/env bash
# CI checks
set -uo pipefail
cd "$(dirname "$0")/.."

export THREADS=${THREADS:-8}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

# run one named check and count it
check() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "--- $name FAILED in $((SECONDS - start)) s; last lines of $log_dir/$name.log:"
    tail -n 30 "$log_dir/$name.log"
  fi
}

# model and cases
check model_tests python3 -m unittest discover -s model -p 'test_*.py'
check cases_current python3 model/gen_cases.py --check

# function checks by the sign-off command
check signoff_tile_function signoff run signoff/egid_tile.toml --only lock,design,bench --out build/ci/signoff_tile_function
check signoff_top_function signoff run signoff/egid.toml --only lock,design,bench --out build/ci/signoff_top_function

# release 1.1: the patched sources, their model and cases, and the
# function checks by the sign-off command on the patched RTL and bench
check floor_source make egid_floor-source
check floor_model_tests python3 -m unittest discover -s build/egid_floor/source/model -p 'test_*.py'
check floor_cases_current bash -c 'cd build/egid_floor/source && python3 model/gen_cases.py --check'
check signoff_floor_function signoff run signoff/egid_floor.toml --only lock,design,bench --out build/ci/signoff_floor_function

# four-state reset check of the control outputs
check reset_xcheck make xcheck-rtl

# coverage and mutants of both benches
check signoff_tile_mutants signoff run signoff/egid_tile.toml --only coverage,mutants -j 8 --out build/ci/signoff_tile_mutants
check signoff_top_mutants signoff run signoff/egid.toml --only coverage,mutants -j 8 --out build/ci/signoff_top_mutants

check signoff_floor_mutants signoff run signoff/egid_floor.toml --only coverage,mutants -j 8 --out build/ci/signoff_floor_mutants

# tile flow through placement, with its layout check, equivalence and early sign-off
check tile_place make egid_tile-place
check tile_layout_check make egid_tile-check
check tile_equivalence make egid_tile-equiv
check tile_early make egid_tile-early

# tile clock tree and routing, its final layout check and the scan shift
check tile_route make egid_tile-final
check tile_final_check make egid_tile-final-check
check tile_scan_shift make egid_tile-shift

# top flow through placement on the placed tile's views, with the same checks
check top_place make egid-place
check top_layout_check make egid-check
check top_equivalence make egid-equiv
check top_early make egid-early

echo "failed checks:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
