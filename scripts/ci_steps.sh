#!/usr/bin/env bash
# Steps of continuous integration, each judged by its exit status.
set -u
out=$1
jobs=$2
summary=$out/summary.txt

step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS  $name  $((SECONDS - start)) s" | tee -a "$summary"
  else
    echo "FAIL  $name  $((SECONDS - start)) s  (see $log)" | tee -a "$summary"
    tail -20 "$log"
  fi
}

# FUNCTION
# The function checks need only the sources, so they run beside the flow.
# The sign-off command can fail to start a mutant's bench with 'Text file busy' when another of its jobs
# forks while the script is being written. Such a run is made once more, and the summary notes it.
function_run() {
  local level=$1
  local run=$out/$level.function
  signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants -j "$jobs" --out "$run" && return 0
  grep -q 'Text file busy' "$run.log" || return 1
  echo "function checks of $level: the sign-off command could not start a bench (Text file busy), run again"
  echo "note  $level.function: run again, the sign-off command could not start a bench (Text file busy)" >> "$summary"
  signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants -j "$jobs" --out "$run"
}

function_checks() {
  for level in grf_eu grf_top; do
    step "$level.function" function_run "$level"
  done
  step proofs make -s check-proofs
}

# PARTITION CHECKS
# Early sign-off on the placement, equivalence of the routed netlist and the second revision's partition,
# beside the top's flow.
partition_checks() {
  step grf_eu.early signoff run signoff/grf_eu.toml --early build/grf_eu/3_place.def -j "$jobs" \
    --out "$out/grf_eu.early"
  step grf_eu.equivalence make grf_eu-equivalence STAGE=7_eco
  step rev2.grf_eu.flow make rev2-grf_eu-views
}

# FLOW AT FULL SIZE
# Both levels go through detailed routing to GDS. The result check of each level fails on an unconstrained
# endpoint, a register clock pin without a clock in some mode and corner, a constraint that matches nothing,
# an illegal macro, an unconnected supply, an unrouted net, a
# router marker or negative slack that the list of open items does not hold.
flow_checks() {
  step grf_eu.flow make grf_eu-final grf_eu-views
  step grf_eu.result make grf_eu-result
  step grf_eu.floorplan_check make grf_eu-check STAGE=3_place
  partition_checks &
  step grf_top.flow make grf_top-final
  step grf_top.result make grf_top-result
  step grf_top.floorplan_check make grf_top-check STAGE=3_place
  step grf_top.early signoff run signoff/grf_top.toml --early build/grf_top/3_place.def -j "$jobs" \
    --out "$out/grf_top.early"
  step grf_top.equivalence make grf_top-equivalence STAGE=7_eco
  wait
  step rev2.grf_top.floorplan make rev2-grf_top-floorplan
  step pins make -s pins-compare PINS_STAGE=2_floorplan
  step pin_cases make -s check-pins-cases
}

step lock signoff lock
function_checks &
flow_checks
wait

passed=$(grep -c '^PASS' "$summary")
failed=$(grep -c '^FAIL' "$summary")
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
