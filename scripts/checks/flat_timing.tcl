# Flat setup and hold of one mode and corner

set check flat_timing
source [file join [file dirname [info script]] flat_load.tcl]
set report $::env(CHECK_REPORT)

# Time the arcs from clear pins to register outputs
# The core and AXI resets are asserted on their own clock edges, and the
# registers they clear feed the other domain, so those arcs are data paths.
# This build of sta ignores a plain set of sta_preset_clr_arcs_enabled, so the
# command behind the variable is called and its state read back. The clear
# pins are collected first, while the search still stops at them. Each
# partition registers the core reset once more in its own reset stage, which
# clears the partition's registers.
set reset_outputs {}
foreach sync {u_core_reset u_cfg_reset u_tap_reset u_part*/reset_stage} port {rst_n cfg_rst_n trst_n rst_n} {
    set stage [expr {[string match *reset_stage $sync] ? "$sync*/Q" : "$sync.stage2*/Q"}]
    set sources [concat [get_pins $stage] [get_ports $port]]
    set clears [get_pins -quiet [get_fanout -from $sources -endpoints_only -flat] -filter "lib_pin_name == RESET_B || lib_pin_name == rst_n"]
    if {[llength $clears] == 0} { error "no register is cleared from $sync" }
    set cleared [get_cells -of_objects $clears]
    set inputs [get_pins -of_objects $cleared -filter "direction == input && lib_pin_name != RESET_B && lib_pin_name != rst_n && lib_pin_name != CLK && lib_pin_name != clk"]
    puts "$check: $mode $corner: $sync clears [llength $clears] registers and partitions"

    # Leave out clear paths that end inside their own reset domain
    # The capturing register is cleared from the same synchronizer output
    # after the same edge and held until the release, which recovery and
    # removal time, so it never samples what such a path carries.
    set_false_path -through $clears -to $inputs
    lappend reset_outputs {*}[get_pins -quiet -of_objects $cleared -filter "direction == output"]
}
sta::set_preset_clr_arcs_enabled 1
if {![sta::preset_clr_arcs_enabled]} { error "the clear-to-output arcs could not be enabled" }
puts "$check: $mode $corner: clear-to-output arcs timed"

# Leave out the clear of the scan enable register
# Outside test mode it loads 0 at every wrap and resets to 0, so its clear
# never changes it.
set_false_path -through [get_pins {u_clock_unit.shift_enable*/RESET_B}] -through [get_pins {u_clock_unit.shift_enable*/Q}]

# Bound the core's clears where they cross into the TAP
# The BIST result and done flag reach tck as a qualified crossing and through
# a synchronizer. A core reset changes them at a core edge that has no
# relation to tck, so only the wire is bounded, as for the result itself.
set result_clears [get_pins {u_bist.result_*/RESET_B}]
set tap_inputs [get_pins {u_tap.dr_shift*/D u_tap.u_done_sync.stage1*/D}]
set_max_delay 8.68 -ignore_clock_latency -from [get_cells u_core_reset.stage2*] -through $result_clears -to $tap_inputs
set_false_path -hold -from [get_cells u_core_reset.stage2*] -through $result_clears -to $tap_inputs

# Handle clears straight from the reset ports
# Test mode passes the reset ports to the clear pins, and the tester holds
# every reset released through shift and capture, so those paths are left
# out there. In every other mode rst_n and cfg_rst_n must reach only their
# synchronizers, so a path from them through a clear pin stops the session.
if {$mode eq "shift"} {
    set_false_path -from [get_ports {rst_n cfg_rst_n trst_n}] -through $reset_outputs
} else {
    set raw [find_timing_paths -from [get_ports {rst_n cfg_rst_n}] -through $reset_outputs -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $raw]} {
        foreach path [lrange $raw 0 4] {
            puts "$check: $mode $corner: a reset port reaches [get_full_name [$path pin]] through a clear pin"
        }
        error "a reset port reaches [get_full_name [[lindex $raw 0] pin]] and other endpoints through a clear pin"
    }
}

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
