#!/usr/bin/env bash
# ============================================================================
# run_benches.sh : unit benches of the control units in Verilator
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

build=${1:-build/units}
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/tmb_top.json'))['files']))")
models="tb/models/tmb_sram_stats_pkg.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv"

compile() {
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module "$1_tb" \
    --Mdir "$build/$1" $models $files "tests/units/$1_tb.sv" > "$build/$1.build.log" 2>&1
}

failed=0
mkdir -p "$build"

# Crossing from random start states, at both clock ratios
compile tmb_cdc
for seed in 1 2 3 4; do
  for ratio in "" "+a_period_ps=1111 +b_period_ps=10000"; do
    "$build/tmb_cdc/Vtmb_cdc_tb" +verilator+seed+$seed +verilator+rand+reset+2 $ratio \
      > "$build/tmb_cdc.$seed${ratio:+.swapped}.log" 2>&1 || { echo "FAIL tmb_cdc seed $seed $ratio"; failed=1; }
  done
done

# Registers, stream input and BIST
for bench in tmb_apb_regs tmb_stream_in tmb_mbist; do
  compile "$bench"
  "$build/$bench/V${bench}_tb" > "$build/$bench.log" 2>&1 || { echo "FAIL $bench"; failed=1; }
done

test $failed -eq 0 && echo "unit benches: all passed"
