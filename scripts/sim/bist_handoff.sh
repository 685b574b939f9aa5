#!/bin/bash
# Memory BIST on the routed netlists

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export TMPDIR=${TMPDIR:-/tmp}
build=${BIST_BUILD:-build/sim/bist}
threads=${BIST_THREADS:-4}
limit=${BIST_TIMEOUT:-1200}
part_netlist=${1:-}
top_netlist=${2:-}
shift 2 2>/dev/null
runs=${*:-routed}

fail() {
    echo "bist_handoff: FAIL $*"
    exit 1
}

# check tools and inputs
for tool in yosys verilator timeout; do
    command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[ -f "$liberty" ] || fail "no Liberty at $liberty"
for run in $runs; do
    case "$run" in
        rtl) ;;
        routed|faults)
            [ -f "$part_netlist" ] || fail "no partition netlist at '$part_netlist'"
            [ -f "$top_netlist" ] || fail "no top netlist at '$top_netlist'"
            grep -q '^module ebc_partition' "$part_netlist" || fail "no module ebc_partition in $part_netlist"
            grep -q '^module ebc_top' "$top_netlist" || fail "no module ebc_top in $top_netlist"
            ;;
        *) fail "unknown run $run (rtl, routed or faults)" ;;
    esac
done
mkdir -p "$build"

# Write cell models from the Liberty functions
# read_liberty leaves out the integrated clock gate, so its model comes from
# the testbench models.
echo "bist: cell models from $liberty"
if ! yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.v" \
        > "$build/cells.log" 2>&1; then
    fail "yosys could not read the Liberty, see $build/cells.log"
fi

# build one testbench
build_bench() {
    local name=$1
    shift
    local folder=$build/$name
    rm -rf "$folder"
    mkdir -p "$folder"
    echo "bist: building $name with Verilator ($threads threads)"
    local start=$SECONDS
    if ! timeout "$limit" verilator --binary --timing -j "$threads" --build-jobs "$threads" \
            -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -DFUNCTIONAL \
            -I"$root/rtl" --top-module bist_handoff_tb -Mdir "$folder/obj" -o bist_handoff_tb \
            tb/handoff/bist_handoff_tb.sv "$@" > "$folder/build.log" 2>&1; then
        echo "bist: FAIL $name: the build failed or timed out, see $folder/build.log"
        return 1
    fi
    echo "bist: $name built in $((SECONDS - start)) s"
}

# run one testbench, passing it the remaining arguments
run_bench() {
    local name=$1
    local log=$2
    shift 2
    local start=$SECONDS
    timeout "$limit" "$build/$name/obj/bist_handoff_tb" +period_ns=8.68 ${BIST_ARGS:-} "$@" > "$log" 2>&1
    local status=$?
    echo "bist: $name ran in $((SECONDS - start)) s"
    if [ $status -ne 0 ]; then
        echo "bist: FAIL $name: the simulation stopped with status $status, see $log"
        return 1
    fi
    grep -q '^BIST PASS$' "$log" || return 1
    return 0
}

kit_sram="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
routed_sram=${BIST_SRAM_MODEL:-$kit_sram}
netlists="$top_netlist $part_netlist $build/cells.v tb/models/ebc_kit_cells.v"
failed=""
for run in $runs; do
    case "$run" in
        rtl)
            echo "bist: RTL from rtl/ with the kit's SRAM model"
            build_bench rtl rtl/*.v $kit_sram tb/models/ebc_kit_cells.v tb/models/ebc_kit_mux.v \
                || { failed="$failed rtl"; continue; }
            run_bench rtl "$build/rtl/run.log"
            status=$?
            sed 's/^/bist: rtl: /' "$build/rtl/run.log"
            [ $status -eq 0 ] || failed="$failed rtl"
            ;;
        routed)
            echo "bist: routed netlists $top_netlist and $part_netlist with the SRAM model $routed_sram"
            build_bench routed $netlists $routed_sram || { failed="$failed routed"; continue; }
            run_bench routed "$build/routed/run.log"
            status=$?
            sed 's/^/bist: routed: /' "$build/routed/run.log"
            [ $status -eq 0 ] || failed="$failed routed"
            ;;
        faults)
            # one fault of each class, each in another SRAM of the four copies
            echo "bist: routed netlists with the fault-injecting SRAM model"
            build_bench faults $netlists tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                || { failed="$failed faults"; continue; }
            misses=0
            count=0
            while read -r class model path row bit row2 bit2 flag; do
                case "$class" in ''|'#'*) continue ;; esac
                count=$((count + 1))
                log=$build/faults/$class.log
                run_bench faults "$log" +fault="$model" +fault_path="$path" +fault_row="$row" \
                    +fault_bit="$bit" +fault_row2="$row2" +fault_bit2="$bit2" +expect_flag="$flag" >/dev/null
                status=$?
                cycles=$(grep '^FIGURE bist_cycles' "$log" | awk '{print $3}')
                if ! grep -q "^fault $model in .*$path" "$log"; then
                    echo "bist: faults: MISS $class: $model never reached $path"
                    misses=$((misses + 1))
                elif [ $status -ne 0 ]; then
                    echo "bist: faults: MISS $class: $model in $path, expected flag $flag alone:"
                    grep 'FAIL' "$log" | sed 's/^/bist: faults:     /'
                    misses=$((misses + 1))
                else
                    echo "bist: faults: caught $class: $model in $path row $row bit $bit, flag $flag alone, ${cycles:-no} cycles"
                fi
            done <<'LIST'
stuck_at_0   sa0       u_part0.u_hash_sram    17  5   1   0   0
stuck_at_1   sa1       u_part1.u_bank_sram0   300 63  1   0   6
transition_up   tf_up     u_part2.u_bank_sram1   0   0   1   0   12
transition_down tf_down   u_part3.u_bank_sram3   511 31  1   0   19
coupling     cf_inter  u_part0.u_bank_sram2   10  3   200 3   3
decoder      af_alias  u_part2.u_hash_sram    50  0   100 0   10
neighbour    cf_down0  u_part1.u_hash_sram    317 41  317 42  5
LIST
            echo "bist: faults: $count fault runs on the routed netlists, $misses missed"
            [ "$count" -gt 0 ] && [ $misses -eq 0 ] || failed="$failed faults"
            ;;
    esac
done

[ -z "$failed" ] || fail "failed runs:$failed"
echo "bist_handoff: PASS"
