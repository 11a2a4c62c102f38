#!/usr/bin/env bash
# ============================================================================
# ci.sh  Checks of every landing
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

# report NAME STATUS SECONDS
report() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $1 ($3 s)"
  else
    failed=$((failed + 1))
    failures+=("$1")
    echo "FAIL  $1 ($3 s)"
    tail -25 "$out/$1.log"
  fi
}

# step NAME COMMAND...
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  "$@" > "$out/$name.log" 2>&1
  report "$name" $? $((SECONDS - start))
}

# begin NAME COMMAND... starts a step in the background, and finish NAME...
# waits for all of them and reports each. A step that left no status failed.
begin() {
  local name=$1
  shift
  echo "=== $name (in the background)"
  (
    start=$(date +%s)
    "$@" > "$out/$name.log" 2>&1
    echo "$? $(($(date +%s) - start))" > "$out/$name.status"
  ) &
}

finish() {
  local name status seconds
  wait
  for name in "$@"; do
    status=1
    seconds=0
    [ -f "$out/$name.status" ] && read -r status seconds < "$out/$name.status"
    report "$name" "$status" "$seconds"
  done
}

# signoff_ok LOG: the run ended on a verdict other than FAIL or ERROR
signoff_ok() {
  local verdict
  verdict=$(tail -1 "$1")
  echo "$verdict"
  [[ $verdict == "SIGNOFF PASS "* || $verdict == "SIGNOFF OPEN "* || $verdict == "SIGNOFF PARTIAL "* ]]
}

signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && signoff_ok "$log"
}

# Reference model
step model-selftest python3 model/rdc_model.py selftest

# Function of both levels, with coverage and mutants, in the background
# while the steps below run
begin function-top signoff_step "$out/function-top.txt" signoff/njombe_rdc.toml \
  --only lock,design,bench,coverage,mutants --out build/ci_signoff/top_function -j 4
begin function-ingest signoff_step "$out/function-ingest.txt" signoff/rdc_ingest.toml \
  --only lock,design,bench,coverage,mutants --out build/ci_signoff/ingest_function -j 4

# Handoff, gather and configuration models, with the counterexamples of the
# header rules
step model make model

# Runs of the early ends and headers without training data at BITMAP_GATES = 16
# and 8
step bench-wide make bench-wide
step bench-shipped make bench-shipped

# Partition through placement, and its netlist against the RTL
step place-ingest make place-ingest
step equiv-ingest make equiv-ingest-place

# Constraints before routing
step early-ingest signoff_step "$out/early-ingest.txt" signoff/rdc_ingest.toml \
  --early build/rdc_ingest/place.def --out build/ci_signoff/ingest_early -j 4
step views-ingest make views-ingest-place
step synth-top make synth-top
step early-top signoff_step "$out/early-top.txt" signoff/njombe_rdc.toml \
  --early build/njombe_rdc/synth.v -D partition_views=build/rdc_ingest/views \
  --out build/ci_signoff/top_early -j 4

# Floorplan and scan targets. CI builds the partition only through
# placement.
step floorplan-ingest python3 scripts/check_floorplan.py rdc_ingest build/rdc_ingest/place.def
step floorplan-selftest python3 scripts/check_floorplan.py rdc_ingest build/rdc_ingest/place.def --self-test
step frozen-start-selftest make frozen-start-selftest
step scan-sim-ingest make scan-sim-ingest
step reset-sim make reset-sim

finish function-top function-ingest

if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
