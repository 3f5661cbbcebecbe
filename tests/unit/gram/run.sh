#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/lanes/gram
mkdir -p "$out"

# The committed cases must match what the model gives now.
python3 tests/unit/gram/gen_cases.py --out "$out/cases"
diff -r tests/cases/gram "$out/cases"

verilator --binary --timing -j 2 --timescale 1ns/1ps \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  --top-module gram_tb -Mdir "$out/obj" \
  tests/unit/gram/gram_tb.sv \
  rtl/dpd_gram.sv rtl/dpd_gram_period.sv rtl/dpd_gram_convert.sv rtl/dpd_bcast.sv rtl/dpd_lane.sv rtl/dpd_lane_multiply.sv rtl/dpd_lane_booth.sv \
  rtl/sram_256x128.sv rtl/sram_256x64.sv rtl/clock_gate.sv \
  tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

for name in full_scale partial_mask negative_full corners ties; do
  "$out/obj/Vgram_tb" +verilator+rand+reset+2 +cases=tests/cases/gram +case="$name"
done
