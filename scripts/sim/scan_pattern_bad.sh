#!/bin/bash
# Scan patterns with one leaf clock buffer of partition 1 made 6 ns slow

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${SCAN_BUILD:-build/sim/scan}_bad
sdf_dir=${SCAN_SDF:-build/sim/sdf}
part_netlist=${1:-}
top_netlist=${2:-}
buffer=u_part1.clkbuf_leaf_100_clk_regs

fail() {
    echo "scan_pattern_bad: FAIL $*"
    exit 1
}

[ -s "$sdf_dir/shift_fast.sdf" ] || fail "no SDF at $sdf_dir/shift_fast.sdf (make shift-sdf)"
rm -rf "$build"
mkdir -p "$build/sdf"

# Give the buffer 6 ns in the fast corner's SDF
# Its flops then sample their scan data after the flops ahead of them have shifted.
awk -v name="(INSTANCE $buffer)" '
    index($0, name) { inside = 1 }
    inside && /IOPATH A X/ { sub(/IOPATH A X .*/, "IOPATH A X (6.0:6.0:6.0) (6.0:6.0:6.0))"); inside = 0; changed++ }
    { print }
    END { if (changed != 1) exit 1 }' "$sdf_dir/shift_fast.sdf" > "$build/sdf/shift_fast.sdf" ||
    fail "no delay of $buffer found in $sdf_dir/shift_fast.sdf"
echo "scan: $buffer delayed by 6 ns in $build/sdf/shift_fast.sdf:"
diff "$sdf_dir/shift_fast.sdf" "$build/sdf/shift_fast.sdf" | grep '^[<>]'

# The patterns must fail in chains of partition 1 alone (port bits 24 to 39)
SCAN_BUILD=$build/run SCAN_SDF=$build/sdf scripts/sim/scan_pattern.sh "$part_netlist" "$top_netlist" zero fast \
    > "$build/check.log" 2>&1
status=$?
grep -E 'FAIL|^scan_pattern:' "$build/check.log"
[ $status -ne 0 ] || fail "the patterns passed with the slow clock buffer"
grep -q '^scan_pattern: FAIL failed runs: fast$' "$build/check.log" || fail "the check did not fail on the fast run alone"
chains=$( (grep -o 'FAIL chain [0-9]*' "$build/check.log" | awk '{ print $3 }';
           grep 'differ from the zero-delay run in chains' "$build/check.log" | sed 's/.*in chains//' | tr ' ' '\n') |
          grep . | sort -nu | tr '\n' ' ')
[ -n "$chains" ] || fail "no chain was named"
for chain in $chains; do
    [ "$chain" -ge 24 ] && [ "$chain" -le 39 ] || fail "chain $chain failed, outside partition 1"
done
echo "scan: the fast run failed in chains $chains, all of partition 1"
echo "scan_pattern_bad: PASS"
