#!/bin/sh
# ==========================================================================
# corner_spef.sh: corner parasitics from one nominal extraction
# ==========================================================================
# corner_spef.sh NOMINAL.spef PREFIX writes PREFIX_slow.spef, _typ and _fast.
# Sign-off times the slow corner with 1.12 times and the fast corner with
# 0.88 times the extracted capacitance (max and min RC), and changes only
# the capacitance unit to do so; the same is done here.

set -e
nominal=$1 prefix=$2
[ -s "$nominal" ] || { echo "corner_spef.sh: missing $nominal" >&2; exit 1; }
[ "$(grep -c '^\*C_UNIT 1 PF$' "$nominal")" = 1 ] || { echo "corner_spef.sh: $nominal has no '*C_UNIT 1 PF' line" >&2; exit 1; }

for corner in slow:1.12 typ:1 fast:0.88; do
  name=${corner%%:*} scale=${corner#*:}
  sed "s/^\*C_UNIT 1 PF$/*C_UNIT $scale PF/" "$nominal" > "${prefix}_$name.spef.new"
  grep -q "^\*C_UNIT $scale PF$" "${prefix}_$name.spef.new"
  mv "${prefix}_$name.spef.new" "${prefix}_$name.spef"
done
