#!/usr/bin/env bash
# ============================================================================
# pin_order_swap.sh : pin order check against two swapped pins
# ============================================================================

# Usage: pin_order_swap.sh DEF
# The check must pass on DEF and on a copy of its pins, and fail on that copy
# with two neighbouring pins swapped.

set -uo pipefail

[ $# -eq 1 ] || { echo "usage: pin_order_swap.sh DEF"; exit 2; }
def_file=$(realpath -e "$1" 2>/dev/null) || { echo "pin_order_swap: $1 not found"; exit 1; }
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
level=$(awk '$1 == "DESIGN" { print $2; exit }' "$def_file")

check() {
  python3 scripts/pin_order.py --level "$level" --def "$1" --doc doc/interface.rst --table "$2"
}

# Unchanged layout
if ! check "$def_file" "$work/layout.csv"; then
  echo "pin_order_swap: FAIL, the unchanged layout fails"
  exit 1
fi

# Copy of the header and pins
awk '
  /^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) / { print }
  /^PINS / { pins = 1 }
  pins { print }
  /^END PINS/ { print "END DESIGN"; exit }
' "$def_file" > "$work/pins.def"
if ! check "$work/pins.def" "$work/pins.csv"; then
  echo "pin_order_swap: FAIL, the copy of the pins fails"
  exit 1
fi

# Middle pair of the first edge
edge=$(awk -F, 'NR == 2 { print $3 }' "$work/layout.csv")
count=$(awk -F, -v edge="$edge" '$3 == edge' "$work/layout.csv" | wc -l)
middle=$((count / 2))
first=$(awk -F, -v edge="$edge" -v order="$middle" '$3 == edge && $7 + 0 == order { print $1 }' "$work/layout.csv")
second=$(awk -F, -v edge="$edge" -v order="$((middle + 1))" '$3 == edge && $7 + 0 == order { print $1 }' "$work/layout.csv")

# Swap their locations, leaving the layer shapes as they are
awk -v first="$first" -v second="$second" '
  function location(line,    start) {
    start = match(line, /(FIXED|PLACED) \( *-?[0-9]+ +-?[0-9]+ *\)/)
    return start ? substr(line, RSTART, RLENGTH) : ""
  }
  $1 == "-" { name = $2 }
  NR == FNR {
    if (location($0) != "" && (name == first || name == second)) { found[name] = location($0) }
    next
  }
  location($0) != "" && name == first  { sub(/(FIXED|PLACED) \( *-?[0-9]+ +-?[0-9]+ *\)/, found[second]) }
  location($0) != "" && name == second { sub(/(FIXED|PLACED) \( *-?[0-9]+ +-?[0-9]+ *\)/, found[first]) }
  { print }
' "$work/pins.def" "$work/pins.def" > "$work/swapped.def"
echo "pin_order_swap: $first and $second swapped on the $edge edge"

verdict=$(check "$work/swapped.def" "$work/swapped.csv")
status=$?
echo "$verdict"
if [ $status -ne 1 ] || [[ $verdict != *"holds $second, expected $first"* ]]; then
  echo "pin_order_swap: FAIL, the swapped pair was not found"
  exit 1
fi
echo "pin_order_swap: PASS"
