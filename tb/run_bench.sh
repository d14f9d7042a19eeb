#!/bin/sh
# Build the testbench once with Verilator and run it with the given plusargs,
# for example: tb/run_bench.sh +test=stall +seed=2
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
build=${SRU_TB_BUILD:-$root/build/tb}
period=${SRU_TB_PERIOD_NS:-0.714}
binary=$build/Vsru_tb

cd "$root"
sources="tb/sru_tb.sv tb/models/fakeram7_256x256.sv tb/models/ICGx1_ASAP7_75t_L.sv $(ls rtl/*.sv)"

if [ ! -x "$binary" ] || [ -n "$(find $sources -newer "$binary")" ]; then
  mkdir -p "$build"
  verilator --binary --timing -j 4 -Wno-fatal --top-module sru_tb -Mdir "$build" $sources > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log"
    exit 1
  }
fi

exec "$binary" "$@" +period_ns="$period"
