#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/capture/capture_tb

mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal --assert --x-assign unique --x-initial unique \
  --top-module capture_tb --Mdir "$build" -o capture_tb \
  "$root/tests/unit/capture/capture_tb.sv" \
  "$root/rtl/dpd_capture.sv" "$root/rtl/clock_gate.sv" "$root/rtl/sram_256x64.sv" \
  "$root/tb/models/fakeram_256x64.sv" "$root/tb/cells/ICGx1_ASAP7_75t_R.sv" > "$build/build.log"

status=0
for case in "$root"/tests/cases/capture/*.hex; do
  echo "$(basename "$case")"
  "$build/capture_tb" +cases="$case" +verilator+rand+reset+2 +verilator+seed+11 | grep -v '^- ' || status=1
done
exit $status
