#!/bin/bash
# Input-to-output paths through logic only, on the top's netlist

set -u
check=port_paths
netlist=${1:-build/top_flow/1_synth.v}
views=${PORT_PATHS_VIEWS:-build/top_flow/views}
out=${CHECK_OUT:-build/checks/$check}
limit=${CHECK_TIMEOUT:-600}

fail() {
    echo "$check: FAIL $*"
    exit 1
}

# Check the tool and the inputs
command -v sta > /dev/null || fail "sta is not on PATH"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
libs="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $views/ebc_partition_slow.lib"
for file in "$netlist" $libs; do
    [ -s "$file" ] || fail "missing input $file"
done
mkdir -p "$out"
log=$out/sta.log
echo "$check: tracing every output of ebc_top in $netlist"

# Run the trace in sta
PORT_PATHS_NETLIST=$netlist PORT_PATHS_TOP=ebc_top PORT_PATHS_LIBS="$libs" \
    timeout "$limit" sta -no_init -no_splash -exit scripts/checks/port_paths.tcl > "$log" 2>&1
status=$?
[ $status = 124 ] && fail "sta timed out after $limit s"
[ $status = 0 ] || fail "sta ended with status $status: $(grep -m1 'Error' "$log")"
grep "^$check:" "$log"
grep -q 'black box' "$log" && fail "the netlist has cells without a Liberty view: $(grep -m1 'black box' "$log")"

# Judge the pairs
# The count and the listed pairs must agree, so that a lost line shows.
result=$(grep -c '^RESULT ' "$log")
[ "$result" = 1 ] || fail "sta printed $result RESULT lines, not one"
set -- $(grep '^RESULT ' "$log")
[ $# = 9 ] || fail "unparsed RESULT line: $*"
pairs=$9
listed=$(grep -c '^PAIR ' "$log")
[ "$listed" = "$pairs" ] || fail "sta counted $pairs pairs and listed $listed"
echo "$check: $3 inputs, $5 outputs, $7 register and macro start points"
if [ "$pairs" != 0 ]; then
    grep '^PAIR ' "$log" | awk '{ printf "  %-16s -> %s\n", $2, $3 }'
    fail "$pairs input-to-output pairs through logic only"
fi
echo "$check: PASS"
