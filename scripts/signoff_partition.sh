#!/bin/bash
# Closing run of the partition
#
#   partition flow from RTL to GDS
#     -> the top's views of it
#     -> sign-off, recorded and release runs, the floorplan and scan check and
#        the stricter antenna reading, side by side
#     -> the release package, held to the committed one
# Every step runs whatever the earlier ones gave, so that one run shows every
# miss. A step that later ones need stops the run when it fails.

set -u
source scripts/steps.sh
make_cmd="${MAKE:-make} --no-print-directory"
signoff_args=${SIGNOFF_ARGS:-}
release=${SIGNOFF_RELEASE:-1}
pack_first=${PACK_FIRST:-0}
steps_init build/signoff_steps/partition

# Build the partition and the top's views of it
step part-flow $make_cmd part-gds || { steps_summary; exit 1; }
step top-views $make_cmd top-views TOP_PARTITION_ODB=build/part_flow/6_final.odb || { steps_summary; exit 1; }

# Judge it
step part-signoff $make_cmd part-signoff SIGNOFF_ARGS="$signoff_args" &
signoff_pid=$!
release_pid=""
if [ "$release" = 1 ]; then
    step part-release $make_cmd part-release &
    release_pid=$!
fi
(
    failed=0
    for check in part-check check-antenna-part check-antenna-fault; do
        step "$check" $make_cmd "$check" || failed=1
    done
    exit $failed
) &
checks_pid=$!
wait $signoff_pid
[ -z "$release_pid" ] || wait $release_pid
wait $checks_pid

# Package it
step release-partition $make_cmd release-partition PACK_FIRST="$pack_first"
step release-fault $make_cmd release-fault PACK_FIRST="$pack_first"
steps_summary
