#!/bin/sh
# Memory BIST fault runs

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BIST_FAULTS_BUILD:-$root/build/bench/faults}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
export TMPDIR=/tmp

# One fault a line: name, model, SRAM path, row, bit, second row, second bit, and the
# expected outcome (the fail flag 5p+m, "pass" for the clean run, or "escape" for a
# fault that the march cannot see). A file given as the first argument replaces the list.
# The cf_up and cf_down faults force the neighbour in bit2 of the same row when the bit
# rises or falls. Each pair is placed on an even row (100) and an odd one (317), because
# the checkerboard moves the two bits of a pair differently on rows of the two parities.
list=$build/faults.list
if [ $# -gt 0 ]; then
    cp "$1" "$list"
else
    cat > "$list" <<'LIST'
clean        none      u_part0.u_hash_sram    0   0   1   0   pass
hash_sa0     sa0       u_part0.u_hash_sram    17  5   1   0   0
bank_sa1     sa1       u_part1.u_bank_sram0   300 63  1   0   6
bank_tf_up   tf_up     u_part2.u_bank_sram1   0   0   1   0   12
bank_tf_down tf_down   u_part3.u_bank_sram3   511 31  1   0   19
inter_word   cf_inter  u_part0.u_bank_sram2   10  3   200 3   3
inter_down   cf_inter  u_part3.u_hash_sram    400 44  9   12  15
neighbour    cf_intra  u_part1.u_hash_sram    33  20  1   0   5
decoder_two  af_alias  u_part2.u_hash_sram    50  0   100 0   10
decoder_none af_none   u_part3.u_bank_sram2   77  0   1   0   18
far_bits     cf_far    u_part0.u_bank_sram3   5   8   5   10  escape
fall0_20_21_r100     cf_down0  u_part0.u_hash_sram    100 20  100 21  0
fall0_20_21_r317     cf_down0  u_part1.u_bank_sram0   317 20  317 21  6
fall0_20_19_r100     cf_down0  u_part2.u_bank_sram1   100 20  100 19  12
fall0_20_19_r317     cf_down0  u_part3.u_bank_sram3   317 20  317 19  19
fall0_41_42_r100     cf_down0  u_part0.u_bank_sram2   100 41  100 42  3
fall0_41_42_r317     cf_down0  u_part1.u_hash_sram    317 41  317 42  5
fall0_41_40_r100     cf_down0  u_part2.u_bank_sram3   100 41  100 40  14
fall0_41_40_r317     cf_down0  u_part3.u_bank_sram0   317 41  317 40  16
rise1_20_21_r100     cf_up1    u_part0.u_hash_sram    100 20  100 21  0
rise1_20_21_r317     cf_up1    u_part1.u_bank_sram0   317 20  317 21  6
rise1_20_19_r100     cf_up1    u_part2.u_bank_sram1   100 20  100 19  12
rise1_20_19_r317     cf_up1    u_part3.u_bank_sram3   317 20  317 19  19
rise1_41_42_r100     cf_up1    u_part0.u_bank_sram2   100 41  100 42  3
rise1_41_42_r317     cf_up1    u_part1.u_hash_sram    317 41  317 42  5
rise1_41_40_r100     cf_up1    u_part2.u_bank_sram3   100 41  100 40  14
rise1_41_40_r317     cf_up1    u_part3.u_bank_sram0   317 41  317 40  16
rise0_6_7_r64        cf_up0    u_part2.u_hash_sram    64  6   64  7   10
rise0_7_6_r65        cf_up0    u_part3.u_bank_sram1   65  7   65  6   17
fall1_6_7_r65        cf_down1  u_part0.u_bank_sram1   65  6   65  7   2
fall1_63_62_r64      cf_down1  u_part1.u_bank_sram2   64  63  64  62  8
LIST
fi

# build once with the fault model in place of the kit's SRAM model
echo "building the fault testbench in $build"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        -I"$root/rtl" --top-module ebc_bist_fault_tb -Mdir "$build/obj" -o ebc_bist_fault_tb \
        "$root/tb/ebc_bist_fault_tb.sv" "$root"/rtl/*.v \
        "$root/tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$root/tb/models/ebc_kit_cells.v" \
        "$root/tb/models/ebc_kit_mux.v" > "$build/build.log" 2>&1; then
    echo "build failed, see $build/build.log"
    exit 1
fi

# run every fault
misses=0
runs=0
while read -r name model path row bit row2 bit2 expected; do
    case "$name" in ''|'#'*) continue ;; esac
    runs=$((runs + 1))
    log=$build/$name.log
    flag=-1
    case "$expected" in
        pass|escape) flag=-1 ;;
        *) flag=$expected ;;
    esac
    "$build/obj/ebc_bist_fault_tb" +fault="$model" +fault_path="$path" +fault_row="$row" \
        +fault_bit="$bit" +fault_row2="$row2" +fault_bit2="$bit2" +expect_flag="$flag" \
        +period_ns=8.68 > "$log" 2>&1
    result=$(grep '^RESULT' "$log" | tail -1)
    cycles=$(grep '^FIGURE bist_cycles' "$log" | tail -1 | awk '{print $3}')
    verdict=$(tail -n 20 "$log" | grep -E '^BENCH (PASS|FAIL)$' | tail -1)
    if [ "$model" != none ] && ! grep -q "^fault $model in .*$path" "$log"; then
        echo "MISS    $name: the fault never reached $path"
        misses=$((misses + 1))
    elif [ "$verdict" != "BENCH PASS" ]; then
        echo "MISS    $name: $model in $path, expected $expected, got ${result:-no result}"
        misses=$((misses + 1))
    elif [ "$expected" = escape ]; then
        echo "ESCAPE  $name: $model in $path is not covered by the march, as listed ($result)"
    else
        echo "OK      $name: $model in $path, expected $expected, $result, ${cycles:-no} BIST cycles"
    fi
done < "$list"

echo "$runs fault runs, $misses missed"
if [ "$runs" -eq 0 ] || [ "$misses" -gt 0 ]; then
    echo "BIST FAULTS FAIL"
    exit 1
fi
echo "BIST FAULTS PASS"
