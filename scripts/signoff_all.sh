#!/bin/bash
# Sign-off of every level from RTL
#
#   the partition's closing run (flow, views, sign-off, release package)
#     -> the top's closing run on the package just written
# The top's closing run needs the partition's package, so the levels run in
# order.

set -u
source scripts/steps.sh
steps_init build/signoff_steps/all

step signoff-partition bash scripts/signoff_partition.sh
step signoff-top env RELEASE_SOURCE=build bash scripts/signoff_top.sh
steps_summary
