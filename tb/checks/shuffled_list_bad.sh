#!/bin/sh
# Bad input of the bench run shuffled_list: a copy of the RTL whose bank word buffer drops the sixth ID of every
# word it sets aside, which only words held up behind a busy group meet. The run must fail on the readout.
set -u

fail() {
    echo "shuffled_list_bad: FAIL: $*"
    exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/shuffled_list_bad}

# plant the fault in a copy of the RTL
rm -rf "$work"
mkdir -p "$work/rtl"
cp "$root"/rtl/*.v "$root"/rtl/*.vh "$work/rtl/" || fail "cannot copy the RTL"
file=$work/rtl/ebc_part_word_buffer.v
sed -i 's/pending <= push_pending;/pending <= push_pending \& 6'"'"'b011111;/' "$file"
if cmp -s "$file" "$root/rtl/ebc_part_word_buffer.v"; then
    fail "the fault was not planted: no 'pending <= push_pending;' in ebc_part_word_buffer.v"
fi

# the run must fail, and on the readout of the lists
RTL=$work/rtl WORK=$work/run sh "$root/tb/checks/shuffled_list.sh" > "$work/check.log" 2>&1
status=$?
sed 's/^/    /' "$work/check.log" | tail -n 8
[ "$status" -ne 0 ] || fail "shuffled_list passed on the planted RTL"
grep -q 'differs from the expected vectors' "$work/run/run.log" 2>/dev/null \
    || fail "shuffled_list failed, but not on the readout (see $work/run/run.log)"
echo "shuffled_list_bad: PASS, shuffled_list failed on the planted RTL"
