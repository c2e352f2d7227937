#!/usr/bin/env bash
# ============================================================================
# run_proofs.sh : formal equivalence of the exp shift mutant
# ============================================================================

# Usage: run_proofs.sh [PATCH] [BUILD]
# The proof runs on the RTL against a copy with PATCH applied, by default the
# survivor's own patch. Exit 0 only when every task ends in PASS.

set -euo pipefail
cd "$(dirname "$0")/../.."

patch_file=${1:-tests/units/mutants/exp_distance_52.patch}
build=${2:-build/formal/exp_distance_52}
proof=tests/formal/exp_distance_52

# Original and mutated copies
rm -rf "$build"
mkdir -p "$build/original" "$build/mutant/rtl"
cp rtl/tmb_fp_exp.sv rtl/tmb_fp_exp_table.sv "$build/original/"
cp rtl/tmb_fp_exp.sv "$build/mutant/rtl/"
patch -s -d "$build/mutant" -p1 < "$patch_file" || { echo "run_proofs: $patch_file does not apply"; exit 2; }
mv "$build/mutant/rtl/tmb_fp_exp.sv" "$build/mutant/tmb_fp_exp.sv"

# The mutant takes its own module name, so that both copies can be read together
sed -i 's/^module tmb_fp_exp #(/module tmb_fp_exp_mutant #(/' "$build/mutant/tmb_fp_exp.sv"
if [ "$(grep -c '^module tmb_fp_exp_mutant #(' "$build/mutant/tmb_fp_exp.sv")" != 1 ]; then
  echo "run_proofs: module of the mutated copy not renamed"
  exit 2
fi
cp "$proof/exp_distance_52.sby" "$proof/tmb_fp_exp_miter.sv" "$proof/join_registers.tcl" "$build/"

# Proof, one task at a time with two solver processes each
status=0
for task in bf16 fp32; do
  start=$(date +%s)
  set +e
  (cd "$build" && timeout 600 sby -f -d "$task" exp_distance_52.sby "$task") > "$build/$task.log" 2>&1
  sby_status=$?
  set -e
  seconds=$(( $(date +%s) - start ))
  if [ $sby_status -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$build/$task.log"; then
    echo "run_proofs: $task PASS in $seconds s"
  else
    grep -E "Assert failed|failed assertion|summary:|DONE" "$build/$task.log" | tail -6 || true
    echo "run_proofs: $task FAIL in $seconds s (exit $sby_status), see $build/$task.log"
    status=1
  fi
done
exit $status
