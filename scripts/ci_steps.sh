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
function_checks() {
  for level in grf_eu grf_top; do
    step "$level.function" signoff run "signoff/$level.toml" --only lock,design,bench,mutants -j "$jobs" \
      --out "$out/$level.function"
  done
}

# FLOW AT FULL SIZE
# The partition goes through detailed routing, since the top takes its views from the final stage.
flow_checks() {
  step grf_eu.flow make grf_eu-final
  step grf_eu.early signoff run signoff/grf_eu.toml --early build/grf_eu/3_place.def -j "$jobs" \
    --out "$out/grf_eu.early"
  step grf_eu.floorplan_check make grf_eu-check STAGE=3_place
  step grf_top.flow make grf_top-place
  step grf_top.early signoff run signoff/grf_top.toml --early build/grf_top/3_place.def -j "$jobs" \
    --out "$out/grf_top.early"
  step grf_top.floorplan_check make grf_top-check STAGE=3_place
  step grf_eu.equivalence make grf_eu-equivalence
  step grf_top.equivalence make grf_top-equivalence
}

step lock signoff lock
function_checks &
flow_checks
wait

passed=$(grep -c '^PASS' "$summary")
failed=$(grep -c '^FAIL' "$summary")
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
