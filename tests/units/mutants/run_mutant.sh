#!/usr/bin/env bash
# ============================================================================
# run_mutant.sh : one unit bench on a mutated copy of the RTL
# ============================================================================

# Usage: run_mutant.sh PATCH BENCH BUILD [PLUSARGS...]
# PATCH is a file of this folder, or "none" for the RTL as it is. The exit
# status is 0 when the bench fails on a mutant or passes on the RTL, 1 for
# the opposite, and 2 when the bench cannot be built or run.

set -euo pipefail
cd "$(dirname "$0")/../../.."

patch_file=$1
bench=$2
build=$3
shift 3

# Mutated copy
rm -rf "$build"
mkdir -p "$build"
cp -r rtl "$build/rtl"
if [ "$patch_file" != none ]; then
  patch -s -d "$build" -p1 < "$patch_file" || { echo "run_mutant: $patch_file does not apply"; exit 2; }
fi

# Build
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/tmb_top.json'))['files']))")
sources=()
for file in $files; do
  sources+=("$build/$file")
done
models="tb/models/tmb_sram_stats_pkg.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv"
verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module "${bench}_tb" \
  --Mdir "$build/obj" $models "${sources[@]}" "tests/units/${bench}_tb.sv" > "$build/build.log" 2>&1 \
  || { echo "run_mutant: $bench does not build, see $build/build.log"; exit 2; }

# Run
set +e
"$build/obj/V${bench}_tb" "$@" > "$build/run.log" 2>&1
status=$?
set -e
grep -E "FAIL|mismatch|passed" "$build/run.log" | head -5

if [ "$patch_file" = none ]; then
  if [ $status -eq 0 ] && grep -q "passed, 0 failed" "$build/run.log"; then
    echo "$bench: passes on the RTL"
    exit 0
  fi
  echo "$bench: fails on the RTL (exit $status)"
  exit 1
fi

if [ $status -ne 0 ] && grep -q "failed" "$build/run.log"; then
  echo "$bench: catches $(basename "$patch_file" .patch)"
  exit 0
fi
echo "$bench: misses $(basename "$patch_file" .patch) (exit $status)"
exit 1
