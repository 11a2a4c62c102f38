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

# step NAME COMMAND...
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s)"
    tail -25 "$out/$name.log"
  fi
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

# Function
step function-top signoff_step "$out/function-top.txt" signoff/njombe_rdc.toml \
  --only lock,design,bench,coverage,mutants --out build/ci_signoff/top_function
step function-ingest signoff_step "$out/function-ingest.txt" signoff/rdc_ingest.toml \
  --only lock,design,bench --out build/ci_signoff/ingest_function

# Partition through placement, and its netlist against the RTL
step place-ingest make place-ingest
step equiv-ingest make equiv-ingest-place

# Constraints before routing
step early-ingest signoff_step "$out/early-ingest.txt" signoff/rdc_ingest.toml \
  --early build/rdc_ingest/place.def --out build/ci_signoff/ingest_early
step views-ingest make views-ingest-place
step synth-top make synth-top
step early-top signoff_step "$out/early-top.txt" signoff/njombe_rdc.toml \
  --early build/njombe_rdc/synth.v -D partition_views=build/rdc_ingest/views \
  --out build/ci_signoff/top_early

# Floorplan and scan targets
step floorplan-ingest python3 scripts/check_floorplan.py rdc_ingest build/rdc_ingest/place.def
step floorplan-selftest python3 scripts/check_floorplan.py rdc_ingest build/rdc_ingest/place.def --self-test
step scan-sim-ingest make scan-sim-ingest
step reset-sim make reset-sim

if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
