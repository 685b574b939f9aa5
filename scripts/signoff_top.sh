#!/bin/bash
# Closing run of the top
#
#   the partition from its release package
#     -> the top's flow from RTL to GDS
#     -> sign-off, recorded and release runs (their DRC decks take hours)
#     -> beside them: the stricter antenna reading of the chip, the hand-off
#        views and the latch-up stand-in; and the top's extraction alone (signoff --only
#        parasitics, which writes the whole run's netlist and SPEF) followed by
#        the own checks and the hand-off simulations on it
# RELEASE_SOURCE=build takes the package that make signoff has just written
# in place of the committed one.

set -u
source scripts/steps.sh
make_cmd="${MAKE:-make} --no-print-directory"
signoff_args=${SIGNOFF_ARGS:-}
release=${SIGNOFF_RELEASE:-1}
top_config=${TOP_CONFIG:-signoff/ebc_top.toml}
version=${PART_RELEASE:?PART_RELEASE names the release of the partition}
own_checks=${TOP_OWN_CHECKS:?TOP_OWN_CHECKS names the own checks}
source=${RELEASE_SOURCE:-committed}
extract_out=build/signoff/ebc_top_extract
steps_init build/signoff_steps/top

# Read the partition back
package=release/ebc_partition/$version
restore_vars=()
signoff_vars=""
if [ "$source" = build ]; then
    package=build/release/ebc_partition/$version
    restore_vars=(RESTORE_FROM=$package)
    signoff_vars="-D partition_report=$package/report_release.json"
fi
step restore-partition env "${restore_vars[@]}" $make_cmd restore-partition || { steps_summary; exit 1; }
step top-views-restore $make_cmd top-views-restore TOP_VIEWS_FROM=$package || { steps_summary; exit 1; }

# Build the top on it
step top-flow $make_cmd top-gds || { steps_summary; exit 1; }

# Hold the partition's views to the package's
# The top's flow must have read the package's views and left them as they are.
same_views() {
    local status=0
    for view in ebc_partition.lef ebc_partition_slow.lib ebc_partition_typ.lib ebc_partition_fast.lib; do
        cmp "$package/$view" "build/top_flow/views/$view" && echo "same: $view" || status=1
    done
    return $status
}
step views-match same_views

# Start the sign-off runs first, since their DRC is the long pole
step top-signoff $make_cmd top-signoff SIGNOFF_ARGS="$signoff_args $signoff_vars" &
signoff_pid=$!
release_pid=""
if [ "$release" = 1 ]; then
    step top-release $make_cmd top-release TOP_SIGNOFF_VARS="$signoff_vars" &
    release_pid=$!
fi

# Run the rest beside them, in two chains, so that the cores are not
# oversubscribed while the four DRC decks of each run are busy
(
    failed=0
    for check in check-antenna-top check-antenna-top-fault; do
        step "$check" $make_cmd "$check" || failed=1
    done
    step handoff $make_cmd handoff HANDOFF_JOBS=3 || failed=1
    for check in check-latchup-top check-latchup-top-fault; do
        step "$check" $make_cmd "$check" || failed=1
    done
    exit $failed
) &
antenna_pid=$!
(
    step top-extract signoff run "$top_config" -j 1 $signoff_vars --only parasitics --out $extract_out || exit 1
    failed=0
    for check in $own_checks; do
        step "$check" $make_cmd "$check" CHECKS_TOP=$extract_out TOP_NETLIST=$extract_out/layout/final.v || failed=1
    done
    case " $own_checks " in
        *" check-equiv-top "*)
            step check-equiv-top-fault $make_cmd check-equiv-top-fault CHECKS_TOP=$extract_out || failed=1 ;;
    esac
    step handoff-sims $make_cmd handoff-sims CHECKS_TOP=$extract_out TOP_NETLIST=$extract_out/layout/final.v || failed=1
    exit $failed
) &
checks_pid=$!
wait $signoff_pid
[ -z "$release_pid" ] || wait $release_pid
wait $antenna_pid
wait $checks_pid
steps_summary
