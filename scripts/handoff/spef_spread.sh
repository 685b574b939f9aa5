#!/bin/bash
# Spread of a level's SPEF between corners

# The slow and fast corners must carry 1.12 and 0.88 times the typical
# capacitance, as the flow's extraction scales them.
set -u
prefix=$1
totals=""
for corner in slow typ fast; do
    spef=$prefix.$corner.spef
    [ -s "$spef" ] || { echo "spef_spread: FAIL missing input $spef"; exit 1; }
    total=$(awk '$1 == "*D_NET" { sum += $3; nets++ } END { if (nets) printf "%.6f", sum }' "$spef")
    [ -n "$total" ] || { echo "spef_spread: FAIL $spef has no nets"; exit 1; }
    totals="$totals $total"
done
set -- $totals
echo "spef_spread: $prefix total capacitance slow $1, typ $2, fast $3"
awk -v slow=$1 -v typ=$2 -v fast=$3 'BEGIN {
    printf "spef_spread: slow/typ %.4f, fast/typ %.4f\n", slow / typ, fast / typ
    bad = (slow / typ - 1.12) ^ 2 > 0.001 ^ 2 || (fast / typ - 0.88) ^ 2 > 0.001 ^ 2
    exit bad
}' || { echo "spef_spread: FAIL $prefix is not spread 1.12 and 0.88 about its typical corner"; exit 1; }
