#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=build/control
mkdir -p "$build"
options=(--binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style)

verilator "${options[@]}" --top-module control_tb -Mdir "$build/control" -o control_tb \
  rtl/sync_2ff.sv rtl/dpd_ahb.sv rtl/dpd_cdc.sv tests/unit/control/control_tb.sv \
  >"$build/control.build.log" 2>&1 || { cat "$build/control.build.log"; exit 1; }
verilator "${options[@]}" --top-module seq_tb -Mdir "$build/seq" -o seq_tb \
  rtl/dpd_seq.sv tests/unit/control/seq_tb.sv \
  >"$build/seq.build.log" 2>&1 || { cat "$build/seq.build.log"; exit 1; }

# The 4 ns fabric period at two phases, then periods a little off it, so that the
# edges of the two clocks pass through every alignment.
passed=0
failed=0
for clocks in "4000 1370" "4000 620" "3950 1370" "4050 2890" "3870 310"; do
  read -r period phase <<<"$clocks"
  log="$build/control_${period}_${phase}.log"
  "$build/control/control_tb" +fabric_ps="$period" +phase_ps="$phase" +verilator+seed+"$period" >"$log"
  echo "control_tb fabric ${period} ps, phase ${phase} ps: $(grep -E ' checks, ' "$log")"
  if grep -q '^BENCH PASS' "$log"; then passed=$((passed + 1)); else failed=$((failed + 1)); cat "$log"; fi
done

log="$build/seq.log"
"$build/seq/seq_tb" >"$log"
echo "seq_tb: $(grep -E ' checks, ' "$log")"
if grep -q '^BENCH PASS' "$log"; then passed=$((passed + 1)); else failed=$((failed + 1)); cat "$log"; fi

# The crossings alone: requests still high when a core reset ends, on the RTL and on a
# copy with mutant 28 ('!start_seen' held at 1), where the bench must fail, among others
# on a request taken after the reset.
verilator "${options[@]}" --top-module cdc_tb -Mdir "$build/cdc" -o cdc_tb \
  rtl/sync_2ff.sv rtl/dpd_cdc.sv tests/unit/control/cdc_tb.sv \
  >"$build/cdc.build.log" 2>&1 || { cat "$build/cdc.build.log"; exit 1; }
log="$build/cdc.log"
"$build/cdc/cdc_tb" >"$log"
echo "cdc_tb: $(grep -E ' checks, ' "$log")"
if grep -q '^BENCH PASS' "$log"; then passed=$((passed + 1)); else failed=$((failed + 1)); cat "$log"; fi

rm -rf "$build/cdc28" && mkdir -p "$build/cdc28/rtl"
cp rtl/dpd_cdc.sv "$build/cdc28/rtl/"
patch -s -d "$build/cdc28/rtl" -p1 <tests/unit/control/mutant28.patch
verilator "${options[@]}" --top-module cdc_tb -Mdir "$build/cdc28/obj" -o cdc_tb \
  rtl/sync_2ff.sv "$build/cdc28/rtl/dpd_cdc.sv" tests/unit/control/cdc_tb.sv \
  >"$build/cdc28.build.log" 2>&1 || { cat "$build/cdc28.build.log"; exit 1; }
log="$build/cdc28.log"
"$build/cdc28/obj/cdc_tb" >"$log" || true
taken=$(grep -m 1 -E '^ERROR .*request taken (again )?after the reset' "$log" || true)
echo "cdc_tb on mutant 28: $(grep -c '^ERROR' "$log") errors shown, first: $(grep -m 1 '^ERROR' "$log" || echo none)"
echo "cdc_tb on mutant 28: ${taken:-no request taken after a reset}"
if grep -q '^BENCH FAIL' "$log" && [ -n "$taken" ]; then
  passed=$((passed + 1))
else
  failed=$((failed + 1)); echo "mutant 28 not caught on a request held through a core reset"; tail -n 5 "$log"
fi

# Mutant 105 (bit 13 of the iteration count held at 0) on a copy of the sequencer: the
# bench must fail, first on RESULT at the 8,192nd iteration of its count stage.
rm -rf "$build/seq105" && mkdir -p "$build/seq105/rtl"
cp rtl/dpd_seq.sv "$build/seq105/rtl/"
patch -s -d "$build/seq105/rtl" -p1 <tests/unit/control/mutant105.patch
verilator "${options[@]}" --top-module seq_tb -Mdir "$build/seq105/obj" -o seq_tb \
  "$build/seq105/rtl/dpd_seq.sv" tests/unit/control/seq_tb.sv \
  >"$build/seq105.build.log" 2>&1 || { cat "$build/seq105.build.log"; exit 1; }
log="$build/seq105.log"
"$build/seq105/obj/seq_tb" >"$log" || true
first=$(grep -m 1 '^ERROR' "$log" || true)
echo "seq_tb on mutant 105: ${first:-no error}"
if grep -q '^BENCH FAIL' "$log" && [[ "$first" == *", iteration 8192" ]]; then
  passed=$((passed + 1))
else
  failed=$((failed + 1)); echo "mutant 105 not caught at iteration 8192"; tail -n 5 "$log"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
