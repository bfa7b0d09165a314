#!/bin/bash
# usage: tests/run_bench.sh [verilator|four-state] TEST [PLUSARG...]
set -euo pipefail
cd "$(dirname "$0")/.."

simulator=${1:-verilator}
test=${2:-basic}
shift $(( $# < 2 ? $# : 2 ))
build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

# rtl file list: rtl/files.f where it exists, else every source under rtl/ with the packages first
if [ -f rtl/files.f ]; then
  grep -v '^[[:space:]]*\(#\|//\|$\)' rtl/files.f > "$build/files.f"
else
  {
    find rtl -name '*_pkg.sv' | sort
    find rtl -name '*.sv' ! -name '*_pkg.sv' | sort
    find rtl/macros -name '*.v' | sort
  } > "$build/files.f"
fi

# the kit's model of the clock-gate cell, unless the project has its own
if ! grep -q -s 'module ICGx1_ASAP7_75t_R' $(cat "$build/files.f"); then
  echo "-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> "$build/files.f"
fi
cat tb/bench.f >> "$build/files.f"

case "$simulator" in
  verilator)
    binary=$build/obj/cabac_tb
    jobs=$(( $(nproc) < 8 ? $(nproc) : 8 ))
    sources=$(sed 's/^-v //' "$build/files.f")
    if [ ! -x "$binary" ] || [ -n "$(find $sources -newer "$binary")" ]; then
      verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module cabac_tb \
        -Mdir "$build/obj" -o cabac_tb -j "$jobs" -f "$build/files.f" > "$build/verilator.log" 2>&1 \
        || { tail -30 "$build/verilator.log"; exit 1; }
    fi
    log=$build/$test.log
    "$binary" "+test=$test" "$@" "+period_ns=1.25" | tee "$log"
    ;;
  four-state)
    sim_run=$(make --no-print-directory -f tools/tools.mk -f <(printf 'show:\n\t@echo $(SIM_RUN)\n') show)
    log=$build/$test.four-state.log
    $sim_run -f "$build/files.f" --top cabac_tb "+test=$test" "$@" "+period_ns=1.25" | tee "$log"
    ;;
  *)
    echo "unknown simulator $simulator" >&2
    exit 2
    ;;
esac

# the simulator's own closing lines start with a dash
grep -v '^- ' "$log" | tail -1 | grep -q '^BENCH PASS'

