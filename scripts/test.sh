#!/bin/bash
# the project's test: model, testbench and mutants through the sign-off
# command, the layout at full size, the early sign-off on the placed design,
# equivalence of the placed netlist and the floorplan checks
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
jobs=${JOBS:-8}
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "-- $name passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "-- $name FAILED"
  fi
}

# the layout runs beside the simulations
mkdir -p build/test
make place THREADS="$threads" > build/test/flow.log 2>&1 &
flow=$!

step model python3 -m pytest -q -p no:cacheprovider model
step bench signoff run signoff/sru.toml --only lock,design,bench --out build/signoff/test-bench -j "$jobs"
step mutants signoff run signoff/sru.toml --only coverage,mutants --out build/signoff/test-mutants -j "$jobs"

echo "== flow: make place (log in build/test/flow.log)"
if wait $flow; then
  passed=$((passed + 1))
  echo "-- flow passed"
  tail -n 5 build/test/flow.log
  step early signoff run signoff/sru.toml --early build/sru/place.def --out build/signoff/test-early -j "$jobs"
  step equivalence make equivalence THREADS="$threads"
  step floorplan make checks
else
  failed=$((failed + 1))
  failures="$failures flow"
  echo "-- flow FAILED"
  tail -n 40 build/test/flow.log
fi

[ -z "$failures" ] || echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
