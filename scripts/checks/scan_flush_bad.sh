#!/bin/bash
# Scan flush on netlists with a cut chain and a partition on the wrong phase

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${SCAN_BUILD:-build/simchecks/scan}/bad
part_netlist=${1:-}
top_netlist=${2:-}

fail() {
    echo "scan_flush_bad: FAIL $*"
    exit 1
}

[ -f "$part_netlist" ] || fail "no partition netlist at '$part_netlist'"
[ -f "$top_netlist" ] || fail "no top netlist at '$top_netlist'"
mkdir -p "$build"

# Tie the scan data of the first flop that is not at a chain's head to 0
cut=$build/ebc_partition_cut.v
awk '!done && /\.SCD\(/ && !/\.SCD\(scan_in/ { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)"); done = 1 } { print }' \
    "$part_netlist" > "$cut"
changed=$(diff "$part_netlist" "$cut" | grep -c '^>')
[ "$changed" -eq 1 ] || fail "the cut changed $changed lines of the netlist, not one"
echo "scan: cut one chain in $cut:"
diff "$part_netlist" "$cut" | grep '^[<>]'

# The flush must fail on exactly one chain
SCAN_BUILD=$build/cut scripts/checks/scan_flush.sh "$cut" none partition > "$build/cut.log" 2>&1
status=$?
grep -E 'FAIL|^scan_flush:' "$build/cut.log"
chains=$(grep -c 'FAIL chain [0-9]* (' "$build/cut.log")
[ $status -ne 0 ] || fail "the flush passed on the cut netlist"
grep -q '^scan_flush: FAIL' "$build/cut.log" || fail "the flush ended without its FAIL line"
[ "$chains" -eq 1 ] || fail "$chains chains failed, where one was cut"

# Clock partition 1 from partition 0's phase
swapped=$build/ebc_top_swapped.v
awk '
    FNR == NR {
        if ($1 == "ebc_partition") part = $2
        if (part == "u_part0" && match($0, /\.clk\([^)]*\)/)) phase0 = substr($0, RSTART, RLENGTH)
        if ($0 ~ /;[ \t]*$/) part = ""
        next
    }
    $1 == "ebc_partition" { part = $2 }
    part == "u_part1" && /\.clk\(/ && phase0 != "" { sub(/\.clk\([^)]*\)/, phase0) }
    $0 ~ /;[ \t]*$/ { part = "" }
    { print }' "$top_netlist" "$top_netlist" > "$swapped"
changed=$(diff "$top_netlist" "$swapped" | grep -c '^>')
[ "$changed" -eq 1 ] || fail "the phase swap changed $changed lines of the top netlist, not one"
echo "scan: partition 1 on phase 0 in $swapped:"
diff "$top_netlist" "$swapped" | grep '^[<>]'

# The flush must fail on the 16 chains of partition 1 alone
SCAN_BUILD=$build/swapped scripts/checks/scan_flush.sh "$part_netlist" "$swapped" top > "$build/swapped.log" 2>&1
status=$?
grep -E 'FAIL|^scan_flush:' "$build/swapped.log" | head -3
chains=$(grep -c 'FAIL .*chain [0-9]* (' "$build/swapped.log")
moved=$(grep -c 'FAIL partition 1 chain [0-9]* (' "$build/swapped.log")
[ $status -ne 0 ] || fail "the flush passed with partition 1 on phase 0"
grep -q '^scan_flush: FAIL' "$build/swapped.log" || fail "the flush ended without its FAIL line"
[ "$chains" -eq 16 ] && [ "$moved" -eq 16 ] || fail "$chains chains failed, $moved of them in partition 1, where its 16 moved"
echo "scan: the $chains chains of partition 1 failed, and no other"

# The pulse count must fail at partition 1's clock pin alone
pins=$(grep -c 'FAIL partition [0-9] clock pin' "$build/swapped.log")
grep -q 'FAIL partition 1 clock pin' "$build/swapped.log" || fail "the pulses at partition 1's clock pin passed"
[ "$pins" -eq 1 ] || fail "$pins clock pins failed, where one moved"
echo "scan: the pulse count failed at partition 1's clock pin, and no other"
echo "scan_flush_bad: PASS"
