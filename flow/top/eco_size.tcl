# Top sizing on the routed wires

source flow/top/load.tcl
source flow/top/phases.tcl
read_db $build/9_eco.odb
set ::clock_tree_built 1
read_top_sdc $::env(FLOW_SDC)
source flow/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Time the top's clear arcs into the partitions
# The flat check times the registers' clear-to-output arcs, and in closure_3
# it missed by -0.053 ns from the core reset synchronizer through the clear of
# u_input.credits[11] and the credit logic into u_part3's port_valid, which the
# partition's own reset stage clears. Sign-off and the flow leave those arcs
# to recovery and removal, so the sizing here did not see the path. The arcs
# are timed as in the flat check: a clear path that ends at a top register
# cleared by the same synchronizer is left out, since that register is held in
# reset from the same edge. A partition input is not such an end, because the
# partition's registers are cleared from its own reset stage.
# OpenSTA reads an exception's own command line back, so these stay at the
# top level of the script.
set reset_outputs {}
foreach sync {u_core_reset u_cfg_reset u_tap_reset} {
    set clears [get_pins -quiet [get_fanout -from [get_pins $sync.stage2*/Q] -endpoints_only -flat] -filter "lib_pin_name == RESET_B"]
    if {[llength $clears] == 0} { error "eco_size: no register is cleared from $sync" }
    set cleared [get_cells -of_objects $clears]
    set inputs [get_pins -of_objects $cleared -filter "direction == input && lib_pin_name != RESET_B && lib_pin_name != CLK"]
    set_false_path -through $clears -to $inputs
    lappend reset_outputs {*}[get_pins -quiet -of_objects $cleared -filter "direction == output"]
    puts "eco_size: $sync clears [llength $clears] top registers"
}
sta::set_preset_clr_arcs_enabled 1
if {![sta::preset_clr_arcs_enabled]} { error "eco_size: the clear-to-output arcs could not be enabled" }
# The same exceptions as the flat check: the scan enable register's clear,
# the BIST result's crossing into the TAP, and the reset ports, which in
# func reach only their synchronizers
set_false_path -through [get_pins {u_clock_unit.shift_enable*/RESET_B}] -through [get_pins {u_clock_unit.shift_enable*/Q}]
set result_clears [get_pins {u_bist.result_*/RESET_B}]
set tap_inputs [get_pins {u_tap.dr_shift*/D u_tap.u_done_sync.stage1*/D}]
set_max_delay 8.68 -ignore_clock_latency -from [get_cells u_core_reset.stage2*] -through $result_clears -to $tap_inputs
set_false_path -hold -from [get_cells u_core_reset.stage2*] -through $result_clears -to $tap_inputs
set_false_path -from [get_ports {rst_n cfg_rst_n trst_n}] -through $reset_outputs

# Read the routed wires' parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $build/9_eco.$corner.spef
}
puts "eco_size: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Record every cell's master
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair setup by sizing only
# The repair stage routes every net again after its repairs, which moved the
# readout's paths by up to 1 ns (+0.908 ns before it, -0.162 ns at sign-off).
# A margin of 0.1 ns covers the reroute of the resized cells' nets. Sizing keeps each routed wire, so the
# extraction read here stays valid for every net but the resized cells' own.
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap" -skip_last_gasp -repair_tns 100
puts "eco_size: after sizing"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Legalize the resized cells only
# Every other cell is held, so that no routed wire loses its pin.
set changed_insts {}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed_insts $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net of a resized cell
# The incremental route has already taken most of them off.
set rerouted 0
foreach inst $changed_insts {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "eco_size: [llength $changed_insts] cells resized, wires taken off $rerouted nets"
if {[catch {global_route -end_incremental -allow_congestion} message]} {
    error "eco_size: the incremental route stopped: $message"
}

# Fill the rows again and route the changed nets
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
detailed_route -output_drc $build/9_size_drc.rpt -droute_end_iter 40 -verbose 1

# Put a diode beside each gate that breaks the antenna rule again
for {set round 1} {$round <= 2} {incr round} {
    check_antennas -report_file $build/9_size_antenna_$round.rpt
    if {[ant::antenna_violation_count] == 0} break
    remove_fillers
    repair_antennas -diode_only -allow_congestion -iterations 1 -ratio_margin 10
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $build/9_size_drc.rpt -droute_end_iter 40 -verbose 1
}
check_antennas -report_file $build/9_size_antenna.rpt

write_db $build/9_size.odb
puts "eco_size: wrote $build/9_size.odb"
