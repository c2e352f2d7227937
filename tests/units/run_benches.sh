#!/usr/bin/env bash
# ============================================================================
# run_benches.sh : unit benches of the control units
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

build=${1:-build/units}
simulate=${UNIT_SIM:-tools/unit_sim.sh}

# Sources
mkdir -p "$build"
rm -f "$build"/*.log
{
  printf '%s\n' tb/models/tmb_sram_stats_pkg.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv
  python3 -c "import json; print('\n'.join(json.load(open('designs/tmb_top.json'))['files']))"
} > "$build/files.f"

failed=0

# A run passes only on exit 0 with the bench's own count line, at least one
# check passed and none failed, so that a crash or a cut log is a failure.
run() {
  local name=$1
  local bench=$2
  shift 2
  local log=$build/$name.log
  local status=0
  timeout 600 "$simulate" "${bench}_tb" "$build/files.f" "tests/units/${bench}_tb.sv" "$@" > "$log" 2>&1 || status=$?
  if [ $status -eq 0 ] && grep -qE "^$bench: [1-9][0-9]* passed, 0 failed(,|$)" "$log"; then
    echo "PASS $name: $(grep -E "^$bench: [0-9]+ passed" "$log" | cut -d' ' -f2) checks"
  else
    echo "FAIL $name (exit $status, $log)"
    failed=1
  fi
}

# Crossing from random start states at both clock ratios, then from unknown
swapped="+a_period_ps=1111 +b_period_ps=10000"
for seed in 1 2 3 4; do
  run tmb_cdc.$seed         tmb_cdc --seed $seed --random-start tmb_cdc --random-start tmb_reset_sync
  run tmb_cdc.$seed.swapped tmb_cdc --seed $seed --random-start tmb_cdc --random-start tmb_reset_sync $swapped
done
run tmb_cdc.unknown         tmb_cdc --seed 5
run tmb_cdc.unknown.swapped tmb_cdc --seed 5 $swapped

# Registers, stream input and BIST
run tmb_apb_regs  tmb_apb_regs
run tmb_stream_in tmb_stream_in
run tmb_mbist     tmb_mbist

# Loop enables of the tile's control, and a stopped multiplier's registers
python3 tests/units/gen_unit_vectors.py mul "$build/mul.vec" --count 5000
run tmb_tile_ctrl tmb_tile_ctrl
run tmb_fp_mul    tmb_fp_mul +vectors=$build/mul.vec

# No grad beat uses a beat at or after a TLAST error, on each input stream
cells="-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
for stream in rev fwd ckpt; do
  run tmb_tlast_stop.$stream tmb_tlast_stop $cells tb/tmb_apb_master.sv +case=$stream
done

if [ $failed -ne 0 ]; then
  echo "unit benches: failed"
  exit 1
fi
echo "unit benches: all passed"
