#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/solver/solver_tb

mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal --assert --x-assign unique --x-initial unique \
  --top-module solver_tb --Mdir "$build" -o solver_tb \
  "$root/tests/unit/solver/solver_tb.sv" \
  "$root"/rtl/dpd_solver.sv "$root"/rtl/dpd_solver_*.sv "$root"/rtl/dpd_fma*.sv \
  "$root/rtl/clock_gate.sv" "$root/rtl/sram_256x64.sv" \
  "$root/tb/models/fakeram_256x64.sv" "$root/tb/cells/ICGx1_ASAP7_75t_R.sv" > "$build/build.log"

status=0
for case in "$root"/tests/cases/solver/*.hex; do
  for ready in 100 60; do
    "$build/solver_tb" +cases="$case" +ready=$ready +verilator+rand+reset+2 +verilator+seed+11 | grep -v '^- ' || status=1
  done
done
exit $status
