#!/usr/bin/env bash
# Capture arming after START at the top level, on the release 1.1 RTL (the frozen RTL with the
# ECO's RTL patch, which the 1.1 GHz grade shares), at the grade's clocks, at the release's, and
# at fabric periods of five and six core periods.
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=build/arm
rm -rf "$build/rtl" && mkdir -p "$build"
cp -r rtl "$build/rtl"
patch -s -p1 -d "$build" < eco/01_rtl.patch

rtl=(sync_2ff clock_gate sram_256x64 sram_128x64 sram_256x128 dpd_ahb dpd_bcast dpd_capture dpd_cdc
     dpd_fft dpd_fft_cmul dpd_fma dpd_fma_booth dpd_fma_csa dpd_fma_lzc dpd_fma_unpack dpd_gram
     dpd_gram_convert dpd_gram_period dpd_lane dpd_lane_booth dpd_lane_multiply dpd_prodgen
     dpd_prodgen_multiplier dpd_prodgen_squarer dpd_rotate dpd_rotate_bins dpd_rotate_unity dpd_seq
     dpd_solver dpd_solver_core dpd_solver_dispatch dpd_solver_narrow dpd_solver_seed
     dpd_solver_stream dpd_twiddle walvis_dpd)
files=()
for name in "${rtl[@]}"; do files+=("$build/rtl/$name.sv"); done
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1 \
  --top-module arm_tb -Mdir "$build/obj" -o arm_tb \
  tb/models/*.sv tb/cells/*.sv "${files[@]}" tests/unit/arm/arm_tb.sv \
  >"$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

passed=0
failed=0
for clocks in "909 4000 1370" "909 4000 250" "1000 4000 1370" "1000 4000 620" \
              "1000 5000 1370" "1000 6000 1370" "909 4545 700"; do
  read -r core fabric phase <<<"$clocks"
  log="$build/arm_${core}_${fabric}_${phase}.log"
  "$build/obj/arm_tb" +core_ps="$core" +fabric_ps="$fabric" +phase_ps="$phase" +trials=8 \
    +verilator+seed+"$fabric" >"$log" 2>&1 || true
  echo "arm_tb core ${core} ps, fabric ${fabric} ps, phase ${phase} ps: $(grep -E ' checks, ' "$log" || echo 'no count')"
  grep -E '^(plain|cut_end|cut_wait) ' "$log" | sed 's/^/  /'
  if grep -q '^BENCH PASS' "$log"; then passed=$((passed + 1)); else failed=$((failed + 1)); grep 'BENCH FAIL' "$log" | head -5; fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
