#!/usr/bin/env bash
# ============================================================================
# unit_sim.sh : one run of a unit testbench in poppy
# ============================================================================

set -euo pipefail

top=$1
file_list=$2
shift 2

seed=1
random_modules=()
sources=()
while [ $# -gt 0 ]; do
  case $1 in
    --seed)         seed=$2; shift 2 ;;
    --random-start) random_modules+=("$2"); shift 2 ;;
    *)              sources+=("$1"); shift ;;
  esac
done

# Random start states
# poppy takes a module name that matches nothing, or a comma list, without a
# message and then starts every register unknown, so each name is looked up first.
two_state=()
for module in "${random_modules[@]}"; do
  if ! grep -qE "^[[:space:]]*module[[:space:]]+$module\b" $(cat "$file_list") "${sources[@]}"; then
    echo "unit_sim: module $module is not in the sources" >&2
    exit 2
  fi
  two_state+=(--two-state-module "$module")
done
if [ ${#two_state[@]} -gt 0 ]; then
  two_state=("--two-state=random:$seed" "${two_state[@]}")
fi

exec poppy sim --threads 1 --seed "$seed" --top "$top" -f "$file_list" "${two_state[@]}" "${sources[@]}"
