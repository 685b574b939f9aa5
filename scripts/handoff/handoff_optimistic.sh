#!/bin/bash
# Hand-off check on the top's views before their port offsets

set -u
out=${HANDOFF_DIR:-build/handoff}
limit=${HANDOFF_TIMEOUT:-3600}
optimistic=$out/optimistic

fail() {
    echo "handoff-optimistic: FAIL $*"
    exit 1
}

# Check the inputs of a finished make handoff
# The unshifted views are kept as handoff_2 delivered them: the derates
# folded in, the clock tree arcs written, and one library for min and max.
command -v sta > /dev/null || fail "sta is not on PATH"
for mode in func bist shift; do
    for corner in slow typ fast; do
        [ -s $out/ebc_top/work/ebc_top_${mode}_$corner.unshifted.lib ] ||
            fail "missing ebc_top_${mode}_$corner.unshifted.lib in $out"
    done
done
for mode in func shift; do
    for corner in slow typ fast; do
        [ -s $out/compare/flat_${mode}_$corner.log ] || fail "missing compare/flat_${mode}_$corner.log in $out"
    done
done
rm -rf $optimistic
mkdir -p $optimistic/compare

# Time the unshifted views against the same flat figures
for mode in func shift; do
    for corner in slow typ fast; do
        cp $out/compare/flat_${mode}_$corner.log $optimistic/compare/ || fail "could not copy the flat figures"
        log=$optimistic/compare/view_${mode}_$corner.log
        echo "handoff-optimistic: timing ebc_top_${mode}_$corner.unshifted.lib"
        timeout $limit env TMPDIR=/tmp COMPARE_KIND=view COMPARE_CORNER=$corner COMPARE_MODE=$mode \
            COMPARE_VIEW=$out/ebc_top/work/ebc_top_${mode}_$corner.unshifted.lib HANDOFF_DIR=$out \
            COMPARE_OUT=$optimistic/compare sta -no_init -exit -threads 1 scripts/handoff/compare.tcl > $log 2>&1 ||
            fail "the view session of ebc_top_${mode}_$corner.unshifted.lib ended with status $?"
    done
done

# Judge them, which must fail on groups that read better than flat timing
# Any other problem, such as a missing figure or a clock tree arc, means that
# the test did not run as meant.
scripts/handoff/judge.sh $out $optimistic/compare "$out/ebc_top/work/ebc_top_%s_%s.unshifted.lib" \
    > $optimistic/judge.log 2>&1
status=$?
problems=$optimistic/compare/problems.txt
grep '^judge: [A-Z]' $optimistic/judge.log
[ $status != 0 ] || fail "the unshifted views passed"
[ -s $problems ] || fail "the judgement failed without listing its problems"
others=$(grep -v '^reads better than flat timing with the derates\|^beyond the margin with the derates' $problems)
[ -z "$others" ] || fail "problems other than optimistic groups: $(echo "$others" | head -3)"
better=$(grep '^reads better than flat timing with the derates' $problems)
[ -n "$better" ] || fail "no group of the unshifted views read better than flat timing"

# Name the groups
echo "$better" | awk '{
    printf "handoff-optimistic: %-5s %-5s %-13s %-3s %-5s view %+.4f ns against flat\n", $9, $10, $12, $13, $14, $18 - $16 }' | sort
echo "handoff-optimistic: PASS the unshifted views read better than flat timing at $(echo "$better" | wc -l) checks in" \
    "$(echo "$better" | awk '{ print $12, $13 }' | sort -u | wc -l) input and output groups"
