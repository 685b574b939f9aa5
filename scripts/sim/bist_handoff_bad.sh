#!/bin/bash
# Memory BIST on the routed netlists with one SRAM cell stuck at 0

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BIST_BUILD:-build/sim/bist}/bad
part_netlist=${1:-}
top_netlist=${2:-}

fail() {
    echo "bist_handoff_bad: FAIL $*"
    exit 1
}

# Run the hand-off check as it is, but with the fault-injecting SRAM model and
# bit 5 of row 17 stuck at 0 in bank SRAM 1 of u_part2 (flag 12).
mkdir -p "$build"
echo "bist: running the hand-off check with a stuck-at 0 in u_part2 bank SRAM 1"
BIST_BUILD=$build BIST_SRAM_MODEL=tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    BIST_ARGS="+fault=sa0 +fault_path=u_part2.u_bank_sram1 +fault_row=17 +fault_bit=5" \
    scripts/sim/bist_handoff.sh "$part_netlist" "$top_netlist" routed > "$build/check.log" 2>&1
status=$?
grep -E 'FAIL|^bist: routed: fault ' "$build/check.log"

# The check must fail on flag 12 and on the pass bit alone
[ $status -ne 0 ] || fail "the check passed with the fault in place"
grep -q '^bist_handoff: FAIL' "$build/check.log" || fail "the check ended without its FAIL line"
grep -q 'fault sa0 in .*u_part2.u_bank_sram1' "$build/check.log" || fail "the fault never reached u_part2.u_bank_sram1"
grep -q 'FAIL u_part2 bank SRAM 1 (flag 12) reads 1, expected 0' "$build/check.log" ||
    fail "the check did not name u_part2 bank SRAM 1"
flags=$(grep -c 'FAIL u_part[0-3] .* (flag [0-9]*) reads' "$build/check.log")
[ "$flags" -eq 1 ] || fail "$flags SRAMs failed, where one was faulty"
echo "bist: the check failed on u_part2 bank SRAM 1 alone"
echo "bist_handoff_bad: PASS"
