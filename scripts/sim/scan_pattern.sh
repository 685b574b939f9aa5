#!/bin/bash
# Scan load, capture and unload on the routed netlists

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export TMPDIR=${TMPDIR:-/tmp}
build=${SCAN_BUILD:-build/sim/scan}
sdf_dir=${SCAN_SDF:-build/sim/sdf}
threads=${SCAN_THREADS:-4}
# An SDF run takes about 1,550 s on a quiet machine and over 1,800 s beside
# a flow and DRC runs, so each step gets an hour and a half before it counts
# as hung.
limit=${SCAN_TIMEOUT:-5400}
part_netlist=${1:-}
top_netlist=${2:-}
shift 2 2>/dev/null
runs=${*:-zero slow fast}

fail() {
    echo "scan_pattern: FAIL $*"
    exit 1
}

# check tools and inputs
for tool in yosys verilator iverilog vvp openroad timeout; do
    command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in $liberty $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $sram; do
    [ -f "$file" ] || fail "no kit file at $file"
done
[ -f "$part_netlist" ] || fail "no partition netlist at '$part_netlist'"
[ -f "$top_netlist" ] || fail "no top netlist at '$top_netlist'"
part_odb=$(dirname "$part_netlist")/final.odb
top_odb=$(dirname "$top_netlist")/final.odb
[ -f "$part_odb" ] || fail "no partition database at $part_odb"
[ -f "$top_odb" ] || fail "no top database at $top_odb"
case " $runs " in
    *" zero "*) ;;
    *) fail "the runs '$runs' leave out zero, the reference of the others" ;;
esac
for run in $runs; do
    case "$run" in
        zero) ;;
        slow|fast) [ -s "$sdf_dir/shift_$run.sdf" ] || fail "no SDF at $sdf_dir/shift_$run.sdf (make shift-sdf)" ;;
        *) fail "unknown run $run (zero, slow or fast)" ;;
    esac
done
rm -rf "$build"
mkdir -p "$build"

# Trace the chains in both routed databases
for level in ebc_partition ebc_top; do
    odb=$part_odb
    count=16
    if [ $level = ebc_top ]; then
        odb=$top_odb
        count=8
    fi
    echo "scan: tracing $count chains of $level in $odb"
    CHAINS_ODB=$odb CHAINS_TABLE=$build/chains_$level.txt CHAINS_COUNT=$count \
        timeout "$limit" openroad -no_init -exit -threads 1 scripts/sim/scan_chains.tcl > "$build/chains_$level.log" 2>&1
    result=$(grep '^RESULT scan_flops' "$build/chains_$level.log")
    [ -n "$result" ] || fail "the trace of $level ended without its result, see $build/chains_$level.log"
    set -- $result
    traced=$(awk '{ sum += $2 } END { print sum + 0 }' "$build/chains_$level.txt")
    echo "scan: $level: $count chains hold $traced of $3 scan flops, $5 tracing problems"
    [ "$5" = 0 ] || fail "$level: $5 chains could not be traced, see $build/chains_$level.log"
    [ "$traced" = "$3" ] || fail "$level: the chains hold $traced flops, the database has $3 scan flops"
    [ "$(wc -l < "$build/chains_$level.txt")" = "$count" ] || fail "$level: not every chain was traced"
done

# build and run one simulation, which writes its responses
run_zero() {
    local folder=$build/zero
    mkdir -p "$folder"
    echo "scan: zero: cell models from $liberty"
    yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $folder/cells.v" \
        > "$folder/cells.log" 2>&1 || { echo "scan: FAIL zero: yosys could not read the Liberty"; return 1; }
    echo "scan: zero: building with Verilator ($threads threads)"
    local start=$SECONDS
    if ! timeout "$limit" verilator --binary --timing -j "$threads" --build-jobs "$threads" --x-initial unique \
            -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -DFUNCTIONAL \
            --top-module scan_pattern_tb -Mdir "$folder/obj" -o scan_pattern_tb \
            tb/handoff/scan_pattern_tb.sv "$top_netlist" "$part_netlist" "$folder/cells.v" \
            tb/models/ebc_kit_cells.v $sram > "$folder/build.log" 2>&1; then
        echo "scan: FAIL zero: the build failed or timed out, see $folder/build.log"
        return 1
    fi
    echo "scan: zero: built in $((SECONDS - start)) s"
    start=$SECONDS
    timeout "$limit" "$folder/obj/scan_pattern_tb" +verilator+rand+reset+0 +out="$folder/responses.txt" > "$folder/run.log" 2>&1
    local status=$?
    sed 's/^/scan: zero: /' "$folder/run.log" | grep -v ': - '
    echo "scan: zero: ran in $((SECONDS - start)) s"
    [ $status -eq 0 ] || { echo "scan: FAIL zero: the simulation stopped with status $status"; return 1; }
    grep -q '^SCAN PASS$' "$folder/run.log" || return 1

    # Run again with every flop and SRAM word starting at ones and at random values
    # The loads set the scan flops only, and the SRAMs are read and written
    # while the chains shift, so a response bit can depend on the start state.
    # Icarus can turn such a bit into a known one, as when it drops a write
    # whose address is still unknown.
    local state options
    local responses=$folder/responses.txt
    for state in ones random1 random2 random3 random4; do
        options="+verilator+rand+reset+1"
        [ $state = ones ] || options="+verilator+rand+reset+2 +verilator+seed+${state#random}"
        timeout "$limit" "$folder/obj/scan_pattern_tb" $options +out="$folder/responses_$state.txt" > "$folder/run_$state.log" 2>&1
        if ! grep -q '^SCAN PASS$' "$folder/run_$state.log"; then
            echo "scan: FAIL zero: the run from the start state $state failed, see $folder/run_$state.log"
            return 1
        fi
        echo "scan: zero: the run from the start state $state passed"
        responses="$responses $folder/responses_$state.txt"
    done

    # Mark with '-' each response bit that differs between the start states
    local merged
    merged=$(awk -v reference="$folder/reference.txt" '
        function merge(old, new,   i, out) {
            out = ""
            for (i = 1; i <= length(old); i++)
                out = out (substr(old, i, 1) == substr(new, i, 1) ? substr(old, i, 1) : "-")
            return out
        }
        FNR == 1 { runs++ }
        runs == 1 { order[++count] = $1; head[$1] = $1 " " $2 " " $3; first[$1] = $4; second[$1] = $5; next }
        head[$1] != $1 " " $2 " " $3 { other++; next }
        { first[$1] = merge(first[$1], $4); second[$1] = merge(second[$1], $5); lines[$1]++ }
        END {
            for (i = 1; i <= count; i++) {
                chain = order[i]
                print head[chain], first[chain], second[chain] > reference
                varying += gsub(/-/, "-", first[chain]) + gsub(/-/, "-", second[chain])
                if (lines[chain] != runs - 1) other++
            }
            printf "%d %d", varying, other
        }' $responses)
    set -- $merged
    echo "scan: zero: $1 response bits change with the start state (zeros, ones and four random), so the SDF runs leave them out"
    [ "$2" = 0 ] || { echo "scan: FAIL zero: the start states give other chains or lengths"; return 1; }
}

# Icarus splits an SDF name at an escaped '.', so the copies of the netlists
# and of the SDF spell the dots inside escaped names as '/'.
run_sdf() {
    local corner=$1
    local folder=$build/$corner
    mkdir -p "$folder"
    echo "scan: $corner: renaming escaped names with dots in copies of the netlists"
    local level netlist copy before after
    for level in ebc_top ebc_partition; do
        netlist=$top_netlist
        [ $level = ebc_partition ] && netlist=$part_netlist
        copy=$folder/$level.v
        awk '{ out = ""; while (match($0, /\\[^ ]*/)) { name = substr($0, RSTART, RLENGTH); gsub(/\./, "/", name);
                                                      out = out substr($0, 1, RSTART - 1) name; $0 = substr($0, RSTART + RLENGTH) }
               print out $0 }' "$netlist" > "$copy"
        before=$(grep -o '\\[^ ]*' "$netlist" | sort -u | wc -l)
        after=$(grep -o '\\[^ ]*' "$copy" | sort -u | wc -l)
        echo "scan: $corner: $netlist: $before escaped names, $after distinct after the renaming"
        [ "$before" = "$after" ] || { echo "scan: FAIL $corner: the renaming merged names"; return 1; }
    done

    # Fold each wire's delay into the arc that drives it
    # A run with Icarus's own wire delays (-ginterconnect) had not finished
    # after 27 minutes, and Icarus cannot place a wire delay across a
    # partition's boundary.
    echo "scan: $corner: rewriting $sdf_dir/shift_$corner.sdf for Icarus"
    if ! timeout "$limit" python3 scripts/sim/sdf_for_icarus.py "$sdf_dir/shift_$corner.sdf" "$folder/shift_$corner.sdf" \
            RM_IHPSG13_1P_512x64_c2_bm_bist > "$folder/sdf.log" 2>&1; then
        sed 's/^/scan: '"$corner"': /' "$folder/sdf.log"
        echo "scan: FAIL $corner: the SDF could not be rewritten"
        return 1
    fi
    sed 's/^/scan: '"$corner"': /' "$folder/sdf.log"

    echo "scan: $corner: building with Icarus and the kit's cell and SRAM models"
    local start=$SECONDS
    if ! timeout "$limit" iverilog -g2012 -gspecify -s scan_pattern_tb -o "$folder/sim.vvp" \
            -DSDF_FILE=\"$folder/shift_$corner.sdf\" tb/handoff/scan_pattern_tb.sv "$folder/ebc_top.v" "$folder/ebc_partition.v" \
            "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" $sram \
            > "$folder/build.log" 2>&1; then
        echo "scan: FAIL $corner: the build failed or timed out, see $folder/build.log"
        return 1
    fi
    echo "scan: $corner: built in $((SECONDS - start)) s, annotating and simulating"

    # vvp leaves SIGTERM pending while it annotates, so the time-out kills it
    start=$SECONDS
    timeout -s KILL "$limit" vvp -n "$folder/sim.vvp" +out="$folder/responses.txt" > "$folder/run.log" 2>&1
    local status=$?
    grep -a -v '^SDF' "$folder/run.log" | sed 's/^/scan: '"$corner"': /'
    echo "scan: $corner: annotated and ran in $((SECONDS - start)) s"
    [ $status -eq 0 ] || { echo "scan: FAIL $corner: the simulation stopped with status $status"; return 1; }

    # A parse error ends the annotation of the rest of the file, so any SDF error fails
    local refused
    refused=$(grep -a -c '^SDF ERROR' "$folder/run.log")
    grep -a '^SDF' "$folder/run.log" | sort | uniq -c | head -5 | sed 's/^/scan: '"$corner"': /'
    [ "$refused" = 0 ] || { echo "scan: FAIL $corner: Icarus refused $refused SDF lines"; return 1; }
    grep -q '^SCAN PASS$' "$folder/run.log" || return 1

    # Compare the responses with the zero-delay runs', bit for bit
    # A bit that is unknown here, or that the start state sets, is left out.
    local compared
    compared=$(awk 'FNR == NR { reference[$1] = $0; next }
                    {
                        split(reference[$1], row, " ")
                        if (row[2] != $2 || row[3] != $3) { differ = differ " " $1; next }
                        for (field = 4; field <= 5; field++)
                            for (i = 1; i <= length($field); i++) {
                                bit = substr($field, i, 1)
                                if (bit != "0" && bit != "1") { unknown++; continue }
                                expected = substr(row[field], i, 1)
                                if (expected != "0" && expected != "1") { varying++; continue }
                                known++
                                if (bit != expected) { wrong[$1] = 1 }
                            }
                    }
                    END {
                        for (chain in wrong) differ = differ " " chain
                        printf "%d %d %d%s", known, unknown, varying, differ
                    }' "$build/zero/reference.txt" "$folder/responses.txt")
    set -- $compared
    local known=$1 unknown=$2 varying=$3
    shift 3
    echo "scan: $corner: $known known response bits compared with the zero-delay run, $unknown unknown bits and $varying known bits that change with the start state left out"
    [ "$(wc -l < "$folder/responses.txt")" = "$(wc -l < "$build/zero/responses.txt")" ] ||
        { echo "scan: FAIL $corner: the responses have another number of chains"; return 1; }
    if [ $# -gt 0 ]; then
        echo "scan: FAIL $corner: the responses differ from the zero-delay run in chains $(echo "$@" | tr ' ' '\n' | sort -n | tr '\n' ' ')"
        return 1
    fi
    [ "$known" -gt 0 ] || { echo "scan: FAIL $corner: no known response bit"; return 1; }
    echo "scan: $corner: every known response bit of both loads equals the zero-delay run's"
}

# The corners run side by side, each on one thread, after the zero-delay run
failed=""
if run_zero; then
    for run in $runs; do
        [ "$run" = zero ] && continue
        ( run_sdf "$run"; echo $? > "$build/$run.status" ) &
    done
    wait
    for run in $runs; do
        [ "$run" = zero ] && continue
        [ "$(cat "$build/$run.status" 2>/dev/null)" = 0 ] || failed="$failed $run"
    done
else
    failed=" zero"
fi

# Join the traced chains to the simulated ones
# Port bit 2q or 2q+1 is a top chain, 8 + 16p + c chain c of partition p.
if [ -s "$build/zero/responses.txt" ]; then
    table=$build/chain_table.txt
    awk 'FILENAME ~ /chains_ebc_top/ { top[$1] = $0; next }
         FILENAME ~ /chains_ebc_partition/ { part[$1] = $0; next }
         {
             chain = $1; phase = $2; flops = $3
             if (chain < 8) { split(top[chain], row, " "); level = "top" }
             else { split(part[(chain - 8) % 16], row, " "); level = "partition" }
             printf "%d %s %d %d %d %s %s\n", chain, level, row[1], phase, flops, row[3], row[4]
             if (row[2] != flops) { printf "MISMATCH chain %d: simulated %d flops, traced %d\n", chain, flops, row[2] }
         }' "$build/chains_ebc_top.txt" "$build/chains_ebc_partition.txt" "$build/zero/responses.txt" > "$table"
    echo "scan: chain table (port bit, level, chain of the level, phase, length, first flop, last flop) in $table"
    if grep -q '^MISMATCH' "$table"; then
        grep '^MISMATCH' "$table" | sed 's/^/scan: /'
        failed="$failed table"
    fi
fi

[ -z "$failed" ] || fail "failed runs:$failed"
echo "scan_pattern: PASS"
