#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/fft/rotate_tb

mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal --x-assign unique --x-initial unique \
  --top-module rotate_tb --Mdir "$build" -o rotate_tb \
  "$root/tests/unit/rotate/rotate_tb.sv" \
  "$root/rtl/dpd_rotate.sv" "$root/rtl/dpd_rotate_bins.sv" "$root/rtl/dpd_rotate_unity.sv" "$root/rtl/dpd_fft_cmul.sv" "$root/rtl/dpd_twiddle.sv" \
  "$root/rtl/sram_128x64.sv" "$root/rtl/sram_256x128.sv" "$root/rtl/sram_256x64.sv" \
  "$root/tb/models/fakeram7_128x64.sv" "$root/tb/models/fakeram_256x128.sv" "$root/tb/models/fakeram_256x64.sv" \
  > "$build/build.log"

status=0
for case in "$root"/tests/cases/rotate/*.hex; do
  "$build/rotate_tb" +cases="$case" +verilator+rand+reset+2 +verilator+seed+7 +verilator+error+limit+20 +verilator+quiet || status=1
done
exit $status
