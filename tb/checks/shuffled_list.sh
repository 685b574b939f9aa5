#!/bin/sh
# Bench run shuffled_list, outside the sign-off bench's run list: twelve long lists, each alone, must end no
# earlier than the rate bound and read out their full vectors. RTL names the RTL folder (default rtl/).
set -u

fail() {
    echo "shuffled_list: FAIL: $*"
    exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL:-$root/rtl}
work=${WORK:-$root/build/shuffled_list}
threads=${THREADS:-4}
limit=${LIMIT:-1200}

# check tools and kit
for tool in verilator timeout; do
    command -v "$tool" >/dev/null 2>&1 || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    [ -f "$file" ] || fail "missing $file"
done

# build the bench on the RTL
rm -rf "$work"
mkdir -p "$work"
echo "shuffled_list: building the bench on $rtl"
if ! TMPDIR=/tmp timeout "$limit" verilator --binary --timing -j "$threads" --build-jobs "$threads" \
        --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module ebc_tb \
        --Mdir "$work/obj" -o bench -I"$rtl" \
        "$root/tb/models/ebc_kit_cells.v" "$root/tb/models/ebc_kit_mux.v" \
        "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$rtl"/*.v "$root/tb/ebc_tb.sv" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    fail "the build failed, see $work/build.log"
fi

# run it from the project root
cd "$root" || fail "cannot enter $root"
timeout "$limit" "$work/obj/bench" +test=shuffled_list +period_ns=8.68 > "$work/run.log" 2>&1
status=$?
grep 'list of' "$work/run.log" | sed 's/^/    /'
timed=$(grep -c 'words at pointer' "$work/run.log")
if [ $status -ne 0 ] || ! tail -n 20 "$work/run.log" | grep -q '^BENCH PASS' || grep -q 'BENCH FAIL\|%Error\|^ERROR' "$work/run.log"; then
    grep -m 5 '^ERROR\|%Error\|differs' "$work/run.log" | sed 's/^/    /'
    fail "exit $status, see $work/run.log"
fi
[ "$timed" -eq 12 ] || fail "$timed of 12 lists were timed, see $work/run.log"
echo "shuffled_list: PASS"
