#!/usr/bin/env bash
# Steps of continuous integration, each judged by its exit status.
set -u
out=$1
jobs=$2
stage=$3
summary=$out/summary.txt
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  $((SECONDS - start)) s" | tee -a "$summary"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  $((SECONDS - start)) s  (see $log)" | tee -a "$summary"
    tail -20 "$log"
  fi
}

# LOCKED LIMITS
step lock signoff lock

# FUNCTION
for level in grf_eu grf_top; do
  step "$level.function" signoff run "signoff/$level.toml" --only lock,design,bench,mutants -j "$jobs" \
    --out "$out/$level.function"
done

# FLOW AT FULL SIZE
for level in grf_eu grf_top; do
  step "$level.flow" make "$level-$(echo "$stage" | sed 's/^[0-9]*_//')"
  step "$level.early" signoff run "signoff/$level.toml" --early "build/$level/$stage.def" -j "$jobs" \
    --out "$out/$level.early"
  step "$level.floorplan_check" make "$level-check" STAGE="$stage"
done

# EQUIVALENCE
for level in grf_eu grf_top; do
  step "$level.equivalence" make "$level-eqcheck"
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
