#!/bin/bash
# the project's test, as CI runs it
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
jobs=${JOBS:-8}
passed=0
failed=0
open=0
failures=""

listed() {
  grep -q "^$1[[:space:]]" signoff/pending 2> /dev/null
}

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "-- $name passed"
  elif listed "$name"; then
    open=$((open + 1))
    echo "-- $name FAILED, listed in signoff/pending: $(grep "^$name[[:space:]]" signoff/pending | cut -c1-200)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "-- $name FAILED"
  fi
}

# the layout runs beside the simulations
mkdir -p build/test
make gds THREADS="$threads" > build/test/flow.log 2>&1 &
flow=$!

step model python3 -m pytest -q -p no:cacheprovider model
step bench signoff run signoff/sru.toml --only lock,design,bench --out build/signoff/test-bench -j "$jobs"
step mutants signoff run signoff/sru.toml --only coverage,mutants --out build/signoff/test-mutants -j "$jobs"
step reset-xcheck make reset-xcheck

# release 1.2: the patched sources, their model, bench, coverage and mutants
step range-src make range-src
step range-model python3 -m pytest -q -p no:cacheprovider build/sru_range/src/model
step range-bench signoff run signoff/sru_range.toml --only design,bench --out build/signoff/test-range-bench -j "$jobs"
step range-mutants signoff run signoff/sru_range.toml --only coverage,mutants --out build/signoff/test-range-mutants -j "$jobs"

# release 1.4: the frame-end flag's patched sources, their model, bench, coverage and mutants
step frame-end-src make frame-end-src
step frame-end-model python3 -m pytest -q -p no:cacheprovider build/sru_frame_end/src/model
step frame-end-bench signoff run signoff/sru_frame_end.toml --only design,bench --out build/signoff/test-frame-end-bench -j "$jobs"
step frame-end-mutants signoff run signoff/sru_frame_end.toml --only coverage,mutants --out build/signoff/test-frame-end-mutants -j "$jobs"

echo "== flow: make gds (log in build/test/flow.log)"
if wait $flow; then
  passed=$((passed + 1))
  echo "-- flow passed"
  grep -h '^timing:\|^clock:' build/test/flow.log | tail -n 12
  step routed make routed-checks THREADS="$threads"
  step early signoff run signoff/sru.toml --early build/sru/final.def --out build/signoff/test-early -j "$jobs"
  step floorplan make checks
  step slices-final make final-checks
  step scan-sim make scan-sim
  step vt-share make vt-share THREADS="$threads"
  step handoff make handoff THREADS="$threads"
  step equivalence env EQUIV_BUDGET_S=900 make equivalence THREADS="$jobs"

  # release 1.2: the ECO on the routed database through detailed routing, and its netlist's proof
  step range make range-final THREADS="$threads"
  step range-routed make range-routed-checks THREADS="$threads"
  step range-checks make range-checks THREADS="$threads"
  step range-equivalence env EQUIV_BUDGET_S=900 make range-equivalence THREADS="$jobs"

  # release 1.3: the spare cells on release 1.2's routed database through detailed routing, the
  # spare check and its bad inputs, and the proof of the spare layout's netlist
  step spare make spare-final THREADS="$threads"
  step spare-routed make spare-routed-checks THREADS="$threads"
  step spare-checks make spare-checks THREADS="$threads"
  step spare-faults make spare-faults
  step spare-equivalence env EQUIV_BUDGET_S=900 make spare-equivalence THREADS="$jobs"

  # release 1.4: the frame-end flag in metal alone on release 1.3's routed database, its proof before
  # routing, the metal-only and spare checks, the bench on the final netlist and the bad inputs
  step frame-end make frame-end-final THREADS="$threads"
  step frame-end-routed make frame-end-routed-checks THREADS="$threads"
  step frame-end-checks make frame-end-checks THREADS="$threads"
  step frame-end-faults make frame-end-faults THREADS="$jobs"
  step frame-end-equivalence env EQUIV_BUDGET_S=900 make frame-end-equivalence THREADS="$jobs"
else
  failed=$((failed + 1))
  failures="$failures flow"
  echo "-- flow FAILED"
  tail -n 40 build/test/flow.log
fi

[ -z "$failures" ] || echo "failed:$failures"
echo "open items that failed as listed: $open"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
