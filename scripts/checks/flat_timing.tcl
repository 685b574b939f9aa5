# Flat setup and hold of one mode and corner

set check flat_timing
source [file join [file dirname [info script]] flat_load.tcl]
set report $::env(CHECK_REPORT)

# Time the arcs from clear pins to register outputs
# A reset is asserted on a clock edge of its own domain, and a register that it
# clears can feed the other domain, so the clear-to-output arcs are data paths
# here. This build of sta ignores a plain set of sta_preset_clr_arcs_enabled,
# so the command behind the variable is called and its state read back.
sta::set_preset_clr_arcs_enabled 1
if {![sta::preset_clr_arcs_enabled]} { error "the clear-to-output arcs could not be enabled" }
puts "$check: $mode $corner: clear-to-output arcs timed"

# Report the worst paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $report.hold.rpt

# Print the slack figures for the driver
# A side with no constrained path reads as infinite slack, which the driver
# refuses.
foreach {side label} {max setup min hold} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set endpoints [sta::endpoint_violation_count $side]
    puts [format "RESULT %s %s %s wns %.4f tns %.4f violations %d" $mode $corner $label $wns $tns $endpoints]
}
