#!/bin/bash
# Closing run of the partition
#
#   partition flow to GDS (release 1.0's routed partition, held to its MD5 sum)
#     -> ECO of release 1.1, streamed again
#     -> the top's views of it
#     -> sign-off, recorded and release runs, the floorplan and scan check and
#        the stricter antenna reading, side by side
#     -> the release package, held to the committed one
# Every step runs whatever the earlier ones gave, so that one run shows every
# miss; a step that later ones need stops the run when it fails.

set -u
source scripts/steps.sh
make_cmd="${MAKE:-make} --no-print-directory"
signoff_args=${SIGNOFF_ARGS:-}
release=${SIGNOFF_RELEASE:-1}
released_md5=${PART_1_0_MD5:?PART_1_0_MD5 gives the MD5 sum of release 1.0s routed partition}
steps_init build/signoff_steps/partition

# Hold the rebuilt database to release 1.0's
same_database() {
    local sum
    sum=$(md5sum < build/part_flow/6_final.odb | cut -d' ' -f1)
    echo "build/part_flow/6_final.odb: $sum, release 1.0: $released_md5"
    [ "$sum" = "$released_md5" ]
}

# Build the partition and its ECO
step part-flow $make_cmd part-gds || { steps_summary; exit 1; }
step part-1-0-md5 same_database || { steps_summary; exit 1; }
step part-eco1 $make_cmd part-eco1-gds || { steps_summary; exit 1; }
step top-eco1-views $make_cmd top-eco1-views || { steps_summary; exit 1; }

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
step release-partition $make_cmd release-partition
step release-fault $make_cmd release-fault
steps_summary
