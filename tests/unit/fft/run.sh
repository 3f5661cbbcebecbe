#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/fft/fft_tb

mkdir -p "$build"

# The twiddle table in the RTL must be the one that the model gives.
python3 "$root/scripts/gen_twiddle_table.py" > "$build/twiddle_table.txt"
python3 -c 'import sys; sys.exit(open(sys.argv[1]).read() not in open(sys.argv[2]).read())' \
  "$build/twiddle_table.txt" "$root/rtl/dpd_twiddle.sv" || { echo "FAIL rtl/dpd_twiddle.sv: table differs from the model"; exit 1; }

verilator --binary --timing -j 2 -Wno-fatal --x-assign unique --x-initial unique \
  --top-module fft_tb --Mdir "$build" -o fft_tb \
  "$root/tests/unit/fft/fft_tb.sv" \
  "$root/rtl/dpd_fft.sv" "$root/rtl/dpd_fft_cmul.sv" "$root/rtl/dpd_twiddle.sv" \
  "$root/rtl/sram_128x64.sv" "$root/tb/models/fakeram7_128x64.sv" > "$build/build.log"

status=0
for case in "$root"/tests/cases/fft/*.hex; do
  "$build/fft_tb" +cases="$case" +verilator+rand+reset+2 +verilator+seed+7 +verilator+error+limit+20 +verilator+quiet || status=1
done
exit $status
