#!/usr/bin/env bash
# CI checks
set -uo pipefail
cd "$(dirname "$0")/.."

export THREADS=${THREADS:-8}
log_dir=build/ci
mkdir -p "$log_dir"
results=$log_dir/results.txt
rm -f "$results"
run_start=$SECONDS
group=prelude

# Print a block of lines whole under a lock, so that the lines of groups
# that run side by side never mix.
say() {
  flock "$log_dir/print.lock" cat
}

# run one named check, keep its log and print one line when it ends
check() {
  local name=$1
  shift
  local start=$SECONDS
  local status=passed
  "$@" >"$log_dir/$name.log" 2>&1 || status=FAILED
  local took=$((SECONDS - start))
  local at=$(((SECONDS - run_start) / 60)):$(printf '%02d' $(((SECONDS - run_start) % 60)))
  echo "$name $status $took $group" >>"$results"
  if [ "$status" = passed ]; then
    echo "--- $name passed in $took s ($group, at $at)" | say
  else
    { echo "--- $name FAILED in $took s ($group, at $at); last lines of $log_dir/$name.log:"
      tail -n 30 "$log_dir/$name.log"; } | say
  fi
}

# Run a group's checks one after another in the background. Two groups
# never make the same target: each layout group owns its levels' folders,
# and what they share is built in the prelude.
group_pids=()
group_names=()
start_group() {
  local name=$1
  shift
  (
    group=$name
    start=$SECONDS
    echo "=== $name started" | say
    "$@"
    echo "=== $name ended in $((SECONDS - start)) s" | say
  ) &
  if [ "$side_by_side" = yes ]; then
    group_pids+=("$!")
    group_names+=("$name")
  else
    wait "$!" || group_died "$name"
  fi
}

# A group that died before its end counts as a failed check of its own.
group_died() {
  echo "group_$1 FAILED 0 $1" >>"$results"
  echo "--- group $1 ended early" | say
}

# prelude: the libraries, cell models and KLayout technology of every level,
# the patched 1.1 sources, which the ECO's checks and the grade's top read,
# the patched 1.4 sources and those of the level of 1.5 and 1.6, and those
# of the changes of 1.1.1 to 1.4.1
cat >"$log_dir/inputs.mk" <<'EOF'
.PHONY: ci-inputs
ci-inputs: $(foreach corner,SS TT FF,$(call x28_view_libs,$(corner))) \
  $(BUILD)/cells/asap7_lvt.v $(BUILD)/cells/asap7_all.v $(BUILD)/klayout.lyt
EOF
check shared_inputs make -j "$THREADS" -f Makefile -f "$log_dir/inputs.mk" ci-inputs
check floor_source make egid_floor-source
check scores_source make egid_x28_scores-source
check gated_source make egid_x28_gated-source
check timeout_sources make -j 2 egid_floor_timeout-source egid_x28_scores_timeout-source

# Should the prelude fail, the groups run one after another, since they
# might then make the same targets.
side_by_side=yes
grep -q ' FAILED ' "$results" && side_by_side=no

# Coverage and mutants of the 1.0 benches, then the model, the cases, the
# function checks by the sign-off command and the four-state reset check.
function_1_0() {
  check signoff_tile_mutants signoff run signoff/egid_tile.toml --only coverage,mutants -j 8 --out build/ci/signoff_tile_mutants
  check signoff_top_mutants signoff run signoff/egid.toml --only coverage,mutants -j 8 --out build/ci/signoff_top_mutants
  check model_tests python3 -m unittest discover -s model -p 'test_*.py'
  check cases_current python3 model/gen_cases.py --check
  check signoff_tile_function signoff run signoff/egid_tile.toml --only lock,design,bench --out build/ci/signoff_tile_function
  check signoff_top_function signoff run signoff/egid.toml --only lock,design,bench --out build/ci/signoff_top_function
  check reset_xcheck make xcheck-rtl
}

# Release 1.1's patched model and cases, and the function checks of 1.1,
# of the grade, which reads 1.1's patched RTL for its top, and of the
# spares levels, then release 1.4's model, cases, function checks and
# four-state reset check, and the level of releases 1.5 and 1.6: its model
# and cases, its function checks, its bench runs with the clock gate
# checker, the checker's runs on broken gates, its four-state reset check,
# the committed case loadwait against its generator, loadwait failing on
# the 1.5 RTL, and the timeout's edges on both releases, then the changes
# of 1.1.1 to 1.4.1: both families' models and cases, the committed case,
# loadwait before and after the mend, the edges and the four-state check.
# The mutants come last, to run mostly after those of the 1.0 group.
function_1_1() {
  check floor_model_tests python3 -m unittest discover -s build/egid_floor/source/model -p 'test_*.py'
  check floor_cases_current bash -c 'cd build/egid_floor/source && python3 model/gen_cases.py --check'
  check signoff_floor_function signoff run signoff/egid_floor.toml --only lock,design,bench --out build/ci/signoff_floor_function
  check signoff_tile_x28_function signoff run signoff/egid_tile_x28.toml --only lock,design,bench --out build/ci/signoff_tile_x28_function
  check signoff_x28_function signoff run signoff/egid_x28.toml --only lock,design,bench --out build/ci/signoff_x28_function
  check signoff_tile_x28_spares_function signoff run signoff/egid_tile_x28_spares.toml --only lock,design,bench \
    --out build/ci/signoff_tile_x28_spares_function
  check signoff_x28_spares_function signoff run signoff/egid_x28_spares.toml --only lock,design,bench \
    --out build/ci/signoff_x28_spares_function
  check scores_model_tests python3 -m unittest discover -s build/egid_x28_scores/source/model -p 'test_*.py'
  check scores_cases_current bash -c 'cd build/egid_x28_scores/source && python3 model/gen_cases.py --check'
  check signoff_x28_scores_function signoff run signoff/egid_x28_scores.toml --only lock,design,bench \
    --out build/ci/signoff_x28_scores_function
  check scores_xcheck make egid_x28_scores-xcheck-rtl
  check timeout_model_tests python3 -m unittest discover -s build/egid_x28_gated/source/model -p 'test_*.py'
  check timeout_cases_current bash -c 'cd build/egid_x28_gated/source && python3 model/gen_cases.py --check'
  check signoff_x28_gated_function signoff run signoff/egid_x28_gated.toml --only lock,design,bench \
    --out build/ci/signoff_x28_gated_function
  check gated_bench_rtl make egid_x28_gated-bench-rtl
  check gated_checker_fails make egid_x28_gated-checker-fails
  check gated_xcheck make egid_x28_gated-xcheck-rtl
  check gated_loadwait_committed cmp tests/cases/top_loadwait.txt build/egid_x28_gated/source/tests/cases/top_loadwait.txt
  check gated_loadwait_1_5 make egid_x28_gated-loadwait-1-5
  check gated_timeout_edges make egid_x28_gated-timeout-edges
  check floor_timeout_model_tests python3 -m unittest discover -s build/egid_floor/timeout/source/model -p 'test_*.py'
  check floor_timeout_cases_current bash -c 'cd build/egid_floor/timeout/source && python3 model/gen_cases.py --check'
  check floor_timeout_loadwait_committed bash -c 'cmp <(tail -n +2 tests/cases/top_loadwait.txt) <(tail -n +2 build/egid_floor/timeout/source/tests/cases/top_loadwait.txt)'
  check scores_timeout_model_tests python3 -m unittest discover -s build/egid_x28_scores/timeout/source/model -p 'test_*.py'
  check scores_timeout_cases_current bash -c 'cd build/egid_x28_scores/timeout/source && python3 model/gen_cases.py --check'
  check scores_timeout_loadwait_committed cmp tests/cases/top_loadwait.txt build/egid_x28_scores/timeout/source/tests/cases/top_loadwait.txt
  check floor_timeout_loadwait_1_1 make egid_floor_timeout-loadwait-before
  check x28_timeout_loadwait_1_2 make egid_x28_timeout-loadwait-before
  check scores_timeout_loadwait_1_4 make egid_x28_scores_timeout-loadwait-before
  check timeout_loadwait make egid_floor_timeout-loadwait egid_x28_timeout-loadwait egid_x28_scores_timeout-loadwait
  check floor_timeout_edges make egid_floor_timeout-timeout-edges
  check scores_timeout_edges make egid_x28_scores_timeout-timeout-edges
  check floor_timeout_xcheck make egid_floor_timeout-xcheck-rtl
  check scores_timeout_xcheck make egid_x28_scores_timeout-xcheck-rtl
  check signoff_floor_mutants signoff run signoff/egid_floor.toml --only coverage,mutants -j 8 --out build/ci/signoff_floor_mutants
}

# The 1.0 tile through placement with its layout check, equivalence and
# early sign-off, then its routing, final check and scan shift, the top
# through placement on the routed tile's views with the same checks, and
# sign-off's early check of the 1.1 top and of 1.1.1, whose layouts CI
# does not build, on their synthesized netlists.
layout_1_0() {
  check tile_place make egid_tile-place
  check tile_layout_check make egid_tile-check
  check tile_equivalence make egid_tile-equiv
  check tile_early make egid_tile-early
  check tile_route make egid_tile-final
  check tile_final_check make egid_tile-final-check
  check tile_scan_shift make egid_tile-shift
  check top_place make egid-place
  check top_layout_check make egid-check
  check top_equivalence make egid-equiv
  check top_early make egid-early
  check floor_synth make egid_floor-synth
  check floor_early signoff run signoff/egid_floor.toml --early build/egid_floor/synth.v \
    --out build/ci/signoff_floor_early -j "$THREADS"
  check floor_timeout_synth make egid_floor_timeout-synth
  check floor_timeout_early signoff run signoff/egid_floor_timeout.toml --early build/egid_floor/timeout/synth.v \
    --out build/ci/signoff_floor_timeout_early -j "$THREADS"
}

# The grade's tile through placement with the same checks, then routed for
# the views that the grade's top reads, and the top through placement, whose
# synthesized netlist the 1.4 base sources must give again. The
# spares tile is then made on the routed grade tile, and both spares levels
# get sign-off's early check: the tile on its placed groups, the top, whose
# 1.2 layout CI does not route, on its synthesized netlist. The 1.4 top and
# the level of 1.5 and 1.6, whose ECO layouts CI does not build either, get
# it on their own synthesized netlists, with the spares tile's views, and so
# do 1.2.1, 1.3.1 and 1.4.1. The 1.3.1 level reads the netlist that it
# shares with 1.2.1, with its own configuration and the spares tile's views.
layout_x28() {
  check tile_x28_place make egid_tile_x28-place
  check tile_x28_layout_check make egid_tile_x28-check
  check tile_x28_equivalence make egid_tile_x28-equiv
  check tile_x28_early make egid_tile_x28-early
  check tile_x28_route make egid_tile_x28-final
  check tile_x28_views make egid_tile_x28-views
  check top_x28_place make egid_x28-place
  check top_x28_layout_check make egid_x28-check
  check top_x28_equivalence make egid_x28-equiv
  check top_x28_early make egid_x28-early
  check scores_base make egid_x28_scores-base-check
  check tile_x28_spares_views make -j 3 egid_tile_x28_spares-views
  check tile_x28_spares_early signoff run signoff/egid_tile_x28_spares.toml --early build/egid_tile_x28_spares/final.def \
    --out build/ci/signoff_tile_x28_spares_early -j "$THREADS"
  check top_x28_spares_early signoff run signoff/egid_x28_spares.toml --early build/egid_x28/synth.v \
    --out build/ci/signoff_x28_spares_early -j "$THREADS"
  check scores_synth make egid_x28_scores-synth
  check scores_early signoff run signoff/egid_x28_scores.toml --early build/egid_x28_scores/synth.v \
    --out build/ci/signoff_x28_scores_early -j "$THREADS"
  check gated_synth make egid_x28_gated-synth
  check gated_early signoff run signoff/egid_x28_gated.toml --early build/egid_x28_gated/synth.v \
    --out build/ci/signoff_x28_gated_early -j "$THREADS"
  check timeout_synth make egid_x28_timeout-synth egid_x28_scores_timeout-synth
  check x28_timeout_early signoff run signoff/egid_x28_timeout.toml --early build/egid_x28/timeout/synth.v \
    --out build/ci/signoff_x28_timeout_early -j "$THREADS"
  check spares_timeout_early signoff run signoff/egid_x28_spares_timeout.toml --early build/egid_x28/timeout/synth.v \
    --out build/ci/signoff_x28_spares_timeout_early -j "$THREADS"
  check scores_timeout_early signoff run signoff/egid_x28_scores_timeout.toml --early build/egid_x28_scores/timeout/synth.v \
    --out build/ci/signoff_x28_scores_timeout_early -j "$THREADS"
}

# groups side by side
start_group layout_1.0 layout_1_0
start_group layout_x28 layout_x28
start_group function_1.0 function_1_0
start_group function_1.1 function_1_1

# wait for every group
for index in "${!group_pids[@]}"; do
  wait "${group_pids[$index]}" || group_died "${group_names[$index]}"
done

passed=$(grep -c ' passed ' "$results")
failed=$(grep -c ' FAILED ' "$results")
failures=$(awk '$2 == "FAILED" { printf " %s", $1 }' "$results")
echo "all checks ended in $((SECONDS - run_start)) s"
echo "failed checks:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
