#!/bin/bash
# SDF of both routed levels in shift mode

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
check=shift_sdf
script=scripts/sim/shift_sdf.tcl
out=${SDF_OUT:-build/sim/sdf}
sessions=${SDF_SESSIONS:-"shift_slow shift_fast"}
CHECK_JOBS=${CHECK_JOBS:-2}
source scripts/checks/flat_sessions.sh

# Every session must have written a non-empty SDF
for session in $sessions; do
    [ -s "$out/$session.sdf" ] || fail "$session wrote no SDF"
    cells=$(grep -c '(CELL' "$out/$session.sdf")
    echo "$check: $out/$session.sdf holds $cells cells"
done
echo "$check: PASS"
