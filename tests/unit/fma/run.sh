#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=build/fma/bench
cases=${1:-tests/cases/fma/fma.hex}

mkdir -p "$build"
verilator --binary --timing -j 2 --x-assign unique --x-initial unique --top-module fma_tb -Mdir "$build" -o fma_tb \
  rtl/dpd_fma.sv rtl/dpd_fma_*.sv tests/unit/fma/fma_tb.sv >"$build.log" 2>&1 || { cat "$build.log"; exit 1; }

# registers start from random values
"$build/fma_tb" +cases="$cases" +verilator+rand+reset+2 +verilator+seed+11 | tee "$build.run.log"
grep -q '^BENCH PASS' "$build.run.log"
