#!/bin/bash
# Sign-off of every level from RTL
#
#   the partition's closing run (flow, ECO, sign-off, release package)
#     -> the top's flow to GDS (release 1.0's top, held to its DEF's MD5 sum)
#        and its release package
#     -> the top's closing run on the packages just written
# The top's closing run needs the partition's package, so the levels run in
# order. It takes about eight hours here, longer than the two closing runs
# apart.

set -u
source scripts/steps.sh
make_cmd="${MAKE:-make} --no-print-directory"
released_md5=${TOP_1_0_DEF_MD5:?TOP_1_0_DEF_MD5 gives the MD5 sum of release 1.0s top DEF}
steps_init build/signoff_steps/all

# Hold the rebuilt top to release 1.0's
same_layout() {
    local sum
    sum=$(md5sum < build/top_flow/6_final.def | cut -d' ' -f1)
    echo "build/top_flow/6_final.def: $sum, release 1.0: $released_md5"
    [ "$sum" = "$released_md5" ]
}

step signoff-partition bash scripts/signoff_partition.sh
step top-flow $make_cmd top-gds || { steps_summary; exit 1; }
step top-1-0-md5 same_layout
step release-top-layout $make_cmd release-top-layout || { steps_summary; exit 1; }
step signoff-top env RELEASE_SOURCE=build bash scripts/signoff_top.sh
steps_summary
