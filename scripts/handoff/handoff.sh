#!/bin/bash
# Hand-off views of both levels

set -u
out=${HANDOFF_DIR:-build/handoff}
part_build=${HANDOFF_PART_BUILD:-build/part_flow}
top_build=${HANDOFF_TOP_BUILD:-build/top_flow}
jobs=${HANDOFF_JOBS:-4}
limit=${HANDOFF_TIMEOUT:-3600}
guard=${HANDOFF_GUARD_NS:-0.015}
corners="slow typ fast"
modes="func bist shift"

fail() {
    echo "handoff: FAIL $* ($SECONDS s)"
    exit 1
}

# Check the tools and the inputs
for tool in openroad sta tclsh md5sum; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in $part_build/6_final.odb $part_build/6_final.gds $top_build/6_final.odb $top_build/6_final.gds; do
    [ -s "$file" ] || fail "missing input $file"
done
echo "handoff: partition from $part_build/6_final.odb, top from $top_build/6_final.odb"

# Start afresh
rm -rf "$out"
mkdir -p "$out/ebc_partition/logs" "$out/ebc_top/logs" "$out/compare"
sessions=""

# Run a session in the background, a few at a time
# Each leaves its log and exit status, and a time-out reads as 124.
start() {
    local log=$1
    shift
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    echo "handoff: $(basename "$log" .log) started $(date +%T)"
    sessions="$sessions $log"
    (
        timeout "$limit" env TMPDIR=/tmp "$@" > "$log" 2>&1
        echo $? > "${log%.log}.status"
        echo "handoff: $(basename "$log" .log) ended with status $(cat "${log%.log}.status") $(date +%T)"
    ) &
}

# Refuse a session that crashed, timed out, erred or missed a name
check_sessions() {
    local problems=""
    for log in $sessions; do
        local name
        name=$(basename "$log" .log)
        local status
        status=$(cat "${log%.log}.status" 2>/dev/null || echo none)
        if [ "$status" = 124 ]; then
            problems="$problems; $name timed out after $limit s"
        elif [ "$status" != 0 ]; then
            problems="$problems; $name ended with status $status"
            tail -5 "$log" | sed 's/^/  /'
        fi
        if grep -q '^Error\|^\[ERROR' "$log"; then
            problems="$problems; $name: $(grep -m1 '^Error\|^\[ERROR' "$log")"
        fi
        if grep -q 'not found\|no match\|does not exist' "$log"; then
            problems="$problems; $name: $(grep -m1 'not found\|no match\|does not exist' "$log")"
        fi
    done
    [ -z "$problems" ] || fail "${problems#; }"
    sessions=""
}

# Copy the layouts
cp $part_build/6_final.gds $out/ebc_partition/ebc_partition.gds || fail "could not copy the partition's GDS"
cp $top_build/6_final.gds $out/ebc_top/ebc_top.gds || fail "could not copy the top's GDS"

# Extract both levels at each corner
openroad="openroad -no_init -exit -threads 1"
part_env="HANDOFF_LEVEL=ebc_partition HANDOFF_OUT=$out/ebc_partition HANDOFF_ODB=$part_build/6_final.odb"
partition_views=$out/ebc_partition/work
top_env="HANDOFF_LEVEL=ebc_top HANDOFF_OUT=$out/ebc_top HANDOFF_ODB=$top_build/6_final.odb HANDOFF_PARTITION_VIEWS=$partition_views"
for corner in $corners; do
    start $out/ebc_partition/logs/extract_$corner.log $part_env HANDOFF_CORNER=$corner $openroad flow/handoff/extract.tcl
    start $out/ebc_top/logs/extract_$corner.log $top_env HANDOFF_CORNER=$corner $openroad flow/handoff/extract.tcl
done
wait
check_sessions
for level in ebc_partition ebc_top; do
    scripts/handoff/spef_spread.sh $out/$level/$level || fail "the $level extraction is not spread as the flow's"
done

# Write the partition's views
# The free views, with the test ports left free, are those that the top's
# views are built on.
for corner in $corners; do
    start $out/ebc_partition/logs/view_free_$corner.log $part_env HANDOFF_FREE=1 HANDOFF_MODE=func HANDOFF_CORNER=$corner \
        HANDOFF_SPEF=$out/ebc_partition/ebc_partition.$corner.spef $openroad flow/handoff/view.tcl
done
for mode in $modes; do
    start $out/ebc_partition/logs/constraints_$mode.log $part_env HANDOFF_MODE=$mode HANDOFF_CORNER=slow \
        HANDOFF_SPEF=$out/ebc_partition/ebc_partition.slow.spef $openroad flow/handoff/constraints.tcl
done
for mode in $modes; do
    for corner in $corners; do
        start $out/ebc_partition/logs/view_${mode}_$corner.log $part_env HANDOFF_MODE=$mode HANDOFF_CORNER=$corner \
            HANDOFF_SPEF=$out/ebc_partition/ebc_partition.$corner.spef $openroad flow/handoff/view.tcl
    done
done
wait
check_sessions

# Write the top's views
for mode in $modes; do
    start $out/ebc_top/logs/constraints_$mode.log $top_env HANDOFF_MODE=$mode HANDOFF_CORNER=slow \
        HANDOFF_SPEF=$out/ebc_top/ebc_top.slow.spef $openroad flow/handoff/constraints.tcl
done
for mode in $modes; do
    for corner in $corners; do
        start $out/ebc_top/logs/view_${mode}_$corner.log $top_env HANDOFF_MODE=$mode HANDOFF_CORNER=$corner \
            HANDOFF_SPEF=$out/ebc_top/ebc_top.$corner.spef $openroad flow/handoff/view.tcl
    done
done
wait
check_sessions

# Give the top's clock tree arcs the flat insertion
sta="sta -no_init -exit -threads 1"
for corner in $corners; do
    start $out/ebc_top/logs/tree_$corner.log HANDOFF_CORNER=$corner HANDOFF_DIR=$out $sta flow/handoff/tree.tcl
done
wait
check_sessions

# Check that every view is there
missing=""
for level in ebc_partition ebc_top; do
    for name in $level.gds $level.lef $level.v ${level}_pg.v ${level}_pins.tsv; do
        [ -s $out/$level/$name ] || missing="$missing $level/$name"
    done
    for corner in $corners; do
        [ -s $out/$level/$level.$corner.spef ] || missing="$missing $level/$level.$corner.spef"
    done
    for mode in $modes; do
        [ -s $out/$level/${level}_$mode.sdc ] || missing="$missing $level/${level}_$mode.sdc"
        for corner in $corners; do
            [ -s $out/$level/${level}_${mode}_$corner.lib ] || missing="$missing $level/${level}_${mode}_$corner.lib"
        done
    done
done
[ -z "$missing" ] || fail "views not written:$missing"

# Count each view's arcs
# A view without setup arcs or without clock-to-output arcs was written
# without its clocks.
table=$out/compare/arcs.txt
printf "%-28s %6s %6s %6s %6s\n" view setup hold clk_out tree > $table
for level in ebc_partition ebc_top; do
    for mode in $modes; do
        for corner in $corners; do
            lib=$out/$level/${level}_${mode}_$corner.lib
            setup=$(grep -c 'timing_type : setup_' $lib)
            hold=$(grep -c 'timing_type : hold_' $lib)
            clocked=$(grep -c 'timing_type : \(rising\|falling\)_edge' $lib)
            tree=$(grep -c 'timing_type : max_clock_tree_path' $lib)
            printf "%-28s %6d %6d %6d %6d\n" $(basename $lib .lib) $setup $hold $clocked $tree >> $table
            [ "$setup" -gt 0 ] && [ "$hold" -gt 0 ] && [ "$clocked" -gt 0 ] || missing="$missing $(basename $lib)"
        done
    done
done
cat $table
[ -z "$missing" ] || fail "views without setup, hold or clock-to-output arcs:$missing"

# Tabulate the derates folded into each view
table=$out/compare/derates.txt
printf "%-28s %11s %6s %8s  %s\n" view constraints inputs most_ns at > $table
for log in $out/ebc_partition/logs/view_*.log $out/ebc_top/logs/view_*.log; do
    line=$(grep '^model_derate: folded' $log) || missing="$missing $(basename $log)"
    echo "$line" | awk -v view=$(basename $(dirname $(dirname $log)))_$(basename $log .log | sed "s/^view_//") '{
        printf "%-28s %11d %6d %8.3f  %s %s %s\n", view, $6, $9, $13, $16, $17, $18 }' >> $table
done
cat $table
[ -z "$missing" ] || fail "views without the derates folded in:$missing"

# Keep the top's views before their port offsets
for mode in $modes; do
    for corner in $corners; do
        cp $out/ebc_top/ebc_top_${mode}_$corner.lib $out/ebc_top/work/ebc_top_${mode}_$corner.unshifted.lib ||
            fail "could not keep ebc_top_${mode}_$corner.lib"
    done
done

# Read each SDC back, and time the top flat and from its unshifted views
mkdir -p $out/compare/unshifted
for level in ebc_partition ebc_top; do
    for mode in $modes; do
        start $out/$level/logs/readback_$mode.log HANDOFF_LEVEL=$level HANDOFF_MODE=$mode HANDOFF_OUT=$out/$level \
            HANDOFF_PARTITION_VIEWS=$partition_views $sta scripts/handoff/readback.tcl
    done
done
for mode in func shift; do
    for corner in $corners; do
        start $out/compare/flat_${mode}_$corner.log COMPARE_KIND=flat COMPARE_CORNER=$corner COMPARE_MODE=$mode \
            HANDOFF_DIR=$out COMPARE_OUT=$out/compare $sta scripts/handoff/compare.tcl
        start $out/compare/unshifted/view_${mode}_$corner.log COMPARE_KIND=view COMPARE_CORNER=$corner COMPARE_MODE=$mode \
            COMPARE_VIEW=$out/ebc_top/work/ebc_top_${mode}_$corner.unshifted.lib \
            HANDOFF_DIR=$out COMPARE_OUT=$out/compare/unshifted $sta scripts/handoff/compare.tcl
    done
done
wait
check_sessions

# Hold the read-back slack to the sign-off SDC's
problems=""
for level in ebc_partition ebc_top; do
    for mode in $modes; do
        for side in setup hold; do
            want=$(awk -v side=$side '$1 == "RESULT" && $4 == side { print $5 }' $out/$level/logs/constraints_$mode.log)
            got=$(awk -v side=$side '$1 == "RESULT" && $4 == side { print $5 }' $out/$level/logs/readback_$mode.log)
            [ -n "$want" ] && [ -n "$got" ] || { problems="$problems; $level $mode $side printed no slack"; continue; }
            echo "handoff: $level $mode $side slack $want ns with the sign-off SDC, $got ns with the hand-off SDC"
            awk -v a="$want" -v b="$got" 'BEGIN { exit !((a - b) ^ 2 > 0.0005 ^ 2) }' &&
                problems="$problems; $level $mode $side differs"
        done
    done
done
[ -z "$problems" ] || fail "${problems#; }"

# Measure each port group's residual on the unshifted views
# The judgement of these views is expected to fail wherever a group reads
# better than flat timing, and its table gives the residuals.
cp $out/compare/flat_*.log $out/compare/unshifted/ || fail "could not copy the flat figures"
scripts/handoff/judge.sh $out $out/compare/unshifted "$out/ebc_top/work/ebc_top_%s_%s.unshifted.lib" \
    > $out/compare/unshifted/judge.log 2>&1
echo "handoff: unshifted views: $(grep -c '^reads better' $out/compare/unshifted/problems.txt) checks read better than flat timing with the derates"
[ -s $out/compare/unshifted/ports.txt ] || fail "no residuals in compare/unshifted/ports.txt"

# Move each group's arcs by its residual and the guard
start $out/ebc_top/logs/offset.log HANDOFF_DIR=$out HANDOFF_GUARD_NS=$guard tclsh flow/handoff/offset.tcl
wait
check_sessions
cat $out/compare/offsets.txt
for mode in $modes; do
    for corner in $corners; do
        [ -s $out/ebc_top/ebc_top_${mode}_${corner}_min.lib ] || missing="$missing ebc_top/ebc_top_${mode}_${corner}_min.lib"
    done
done
[ -z "$missing" ] || fail "views not written:$missing"

# Time the top's views again, each with its min view
for mode in func shift; do
    for corner in $corners; do
        start $out/compare/view_${mode}_$corner.log COMPARE_KIND=view COMPARE_CORNER=$corner COMPARE_MODE=$mode \
            HANDOFF_DIR=$out COMPARE_OUT=$out/compare $sta scripts/handoff/compare.tcl
    done
done
wait
check_sessions

# Refuse a comparison session that printed fewer figures than the others
counts=$(for log in $out/compare/flat_*.log $out/compare/view_*.log $out/compare/unshifted/view_*.log; do
    grep -c '^RESULT' $log; done | sort -u)
[ "$(echo "$counts" | wc -l)" = 1 ] && [ "$counts" -gt 0 ] ||
    fail "the comparison sessions printed different numbers of figures:" $counts

# Hold the top's views to flat timing
scripts/handoff/judge.sh $out $out/compare
judged=$?

# List what was written, with digests
( cd $out && find ebc_partition ebc_top -maxdepth 1 -type f | sort | xargs md5sum ) > $out/manifest.md5 ||
    fail "could not list the views"
echo "handoff: $(wc -l < $out/manifest.md5) files in $out"
[ $judged = 0 ] || fail "the top's views and flat timing differ (compare/problems.txt)"
echo "handoff: PASS ($SECONDS s)"
