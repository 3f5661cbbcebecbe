#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/capture/prodgen_tb

mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal --assert --x-assign unique --x-initial unique \
  --top-module prodgen_tb --Mdir "$build" -o prodgen_tb \
  "$root/tests/unit/prodgen/prodgen_tb.sv" \
  "$root/rtl/dpd_prodgen.sv" "$root/rtl/dpd_prodgen_multiplier.sv" "$root/rtl/dpd_prodgen_squarer.sv" "$root/rtl/clock_gate.sv" \
  "$root/rtl/sram_256x64.sv" "$root/rtl/sram_128x64.sv" \
  "$root/tb/models/fakeram_256x64.sv" "$root/tb/models/fakeram7_128x64.sv" \
  "$root/tb/cells/ICGx1_ASAP7_75t_R.sv" > "$build/build.log"

status=0
for case in "$root"/tests/cases/prodgen/*.hex; do
  echo "$(basename "$case")"
  "$build/prodgen_tb" +cases="$case" +verilator+rand+reset+2 +verilator+seed+13 | grep -v '^- ' || status=1
done
exit $status
