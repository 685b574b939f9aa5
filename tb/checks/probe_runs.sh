#!/bin/sh
# Bench runs with the clock and reset probes
set -u

fail() {
    echo "probe_runs: FAIL: $*"
    exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL:-$root/rtl}
work=${WORK:-$root/build/probe_runs}
threads=${THREADS:-2}
extra=${EXTRA:-}
limit=${LIMIT:-1200}

# check tools and kit
for tool in verilator python3 timeout; do
    command -v "$tool" >/dev/null 2>&1 || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    [ -f "$file" ] || fail "missing $file"
done

# read the run list of the sign-off bench
runs=$(python3 -c 'import json, sys; [print(entry) for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' \
    "$root/designs/ebc_top.json") || fail "cannot read the bench's plusargs from designs/ebc_top.json"
[ -n "$runs" ] || fail "the bench lists no runs"

# build the bench with the probes bound
rm -rf "$work"
mkdir -p "$work"
echo "probe_runs: building the bench on $rtl"
if ! TMPDIR=/tmp timeout "$limit" verilator --binary --timing -j "$threads" --build-jobs "$threads" \
        --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module ebc_tb \
        --Mdir "$work/obj" -o bench -I"$rtl" \
        "$root/tb/models/ebc_kit_cells.v" "$root/tb/models/ebc_kit_mux.v" \
        "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$rtl"/*.v "$root/tb/checks/ebc_probes.sv" "$root/tb/ebc_tb.sv" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    fail "the build failed, see $work/build.log"
fi

# run every entry from the project root
cd "$root" || fail "cannot enter $root"
misses=0
number=0
echo "$runs" > "$work/runs.txt"
while IFS= read -r entry; do
    number=$((number + 1))
    log=$work/run$number.log
    # shellcheck disable=SC2086
    timeout "$limit" "$work/obj/bench" $entry $extra +period_ns=8.68 > "$log" 2>&1
    status=$?
    probes=$(grep '^PROBES' "$log" | head -1)
    if [ $status -ne 0 ] || ! tail -n 20 "$log" | grep -q '^BENCH PASS' || grep -q 'BENCH FAIL\|%Error\|^ERROR' "$log" || [ -z "$probes" ]; then
        misses=$((misses + 1))
        echo "probe_runs: $entry: FAIL (exit $status), see $log"
        grep -m 3 '%Error\|^ERROR\|watchdog' "$log" | sed 's/^/    /'
    else
        echo "probe_runs: $entry: pass, ${probes#PROBES }"
    fi
done < "$work/runs.txt"

[ "$number" -gt 0 ] || fail "no run was made"
[ "$misses" -eq 0 ] || fail "$misses of $number runs failed"
echo "probe_runs: PASS, $number runs"
