#!/bin/bash
# Hand-off checks on the top's views as the tool wrote them

set -u
out=${HANDOFF_DIR:-build/handoff}
limit=${HANDOFF_TIMEOUT:-3600}
bad=$out/bad

fail() {
    echo "handoff-bad: FAIL $*"
    exit 1
}

# Check the inputs of a finished make handoff
# Each view session keeps its view as write_timing_model wrote it, before the
# derates are folded in and the clock tree arcs are given the flat insertion,
# which is how release 1.0 delivered it.
for mode in func bist shift; do
    for corner in slow typ fast; do
        [ -s $out/ebc_top/work/ebc_top_${mode}_$corner.written.lib ] || fail "missing ebc_top_${mode}_$corner.written.lib in $out"
    done
done
for mode in func shift; do
    for corner in slow typ fast; do
        [ -s $out/compare/flat_${mode}_$corner.log ] || fail "missing compare/flat_${mode}_$corner.log in $out"
    done
done
rm -rf $bad
mkdir -p $bad/compare

# Time the written views against the same flat figures
for mode in func shift; do
    for corner in slow typ fast; do
        cp $out/compare/flat_${mode}_$corner.log $bad/compare/
        log=$bad/compare/view_${mode}_$corner.log
        echo "handoff-bad: timing ebc_top_${mode}_$corner.written.lib"
        (
            timeout $limit env TMPDIR=/tmp COMPARE_KIND=view COMPARE_CORNER=$corner COMPARE_MODE=$mode \
                COMPARE_VIEW=$out/ebc_top/work/ebc_top_${mode}_$corner.written.lib HANDOFF_DIR=$out \
                COMPARE_OUT=$bad/compare sta -no_init -exit -threads 1 scripts/handoff/compare.tcl > $log 2>&1
            echo $? > ${log%.log}.status
        ) &
    done
    wait
done
for status in $bad/compare/*.status; do
    [ "$(cat $status)" = 0 ] || fail "$(basename $status .status) ended with status $(cat $status)"
done

# Judge them, which must fail on the derates and on the clock tree arcs
scripts/handoff/judge.sh $out $bad/compare "$out/ebc_top/work/ebc_top_%s_%s.written.lib" > $bad/judge.log 2>&1
status=$?
grep '^judge:' $bad/judge.log
[ $status != 0 ] || fail "the written views passed"
grep -q '^beyond the margin with the derates' $bad/compare/problems.txt ||
    fail "no input group of the written views was beyond the margin with the derates"
grep -q 'clock tree arc' $bad/compare/problems.txt ||
    fail "the written views' clock tree arcs passed"
echo "handoff-bad: PASS the written views failed on the derates and on the clock tree arcs"
