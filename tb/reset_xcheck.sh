#!/bin/sh
# Runs the testbench in the four-state simulator, where an unknown in_ready, out_valid or
# out_data after reset fails the bench's own port checks. SRU_XSIM holds the simulator's command
# line (tools/README.rst), and the sources and plusargs are appended to it.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [ -z "${SRU_XSIM:-}" ]; then
  echo "reset_xcheck: SRU_XSIM is not set" >&2
  exit 2
fi

rtl=${SRU_XCHECK_RTL:-rtl}
logs=${SRU_XCHECK_LOGS:-build/xcheck}
period=${SRU_TB_PERIOD_NS:-0.714}
mkdir -p "$logs"

if [ $# -eq 0 ]; then
  set -- "+test=reset +seed=1" "+test=flat"
fi

status=0
for run in "$@"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log=$logs/$name.log

  # the command and the plusargs are split into words on purpose
  if $SRU_XSIM tb/sru_tb.sv tb/models/fakeram7_256x256.sv tb/models/ICGx1_ASAP7_75t_L.sv "$rtl"/*.sv \
       $run +period_ns="$period" > "$log" 2>&1 \
     && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo "pass $run"
  else
    echo "FAIL $run, see $log"
    grep -m 5 -i 'error' "$log" || true
    status=1
  fi
done

exit $status
