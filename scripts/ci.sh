#!/usr/bin/env bash
# Runs every check of the continuous integration and prints one closing count.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# MODEL AND VECTORS
step model python3 tests/test_model.py
step vectors make -s cases-check

# FUNCTION AT EVERY LEVEL
# The top takes its partitions by their RTL here, because their views come from placement.
step signoff_mandolin_lane_function signoff run signoff/mandolin_lane.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/function_mandolin_lane
step signoff_mandolin_engine_function signoff run signoff/mandolin_engine.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/function_mandolin_engine
step signoff_mandolin_top_function signoff run signoff/mandolin_top.toml -D partitions=rtl -j 4 --only lock,design,bench,coverage,mutants --out build/ci/function_mandolin_top

# FLOW OF THE LANE THROUGH GLOBAL PLACEMENT
step flow_lane make -s ci-flow
step floorplan_lane make -s check-floorplan-lane

# OWN CHECKS
step four_state make -s four-state
step scan_shift_lane make -s scan-shift-lane SCAN_STAGE=3_place_global

# CONSTRAINTS AT EVERY LEVEL
step early_mandolin_lane signoff run signoff/mandolin_lane.toml --early build/mandolin_lane/3_place_global.odb --out build/ci/early_mandolin_lane
step synth_mandolin_engine make -s engine-synth
step synth_mandolin_top make -s top-synth
step early_mandolin_engine signoff run signoff/mandolin_engine.toml --early build/mandolin_engine/synth.v --out build/ci/early_mandolin_engine
step early_mandolin_top signoff run signoff/mandolin_top.toml -D partitions=rtl --early build/mandolin_top/synth.v --out build/ci/early_mandolin_top

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
