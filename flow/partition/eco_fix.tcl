# Partition repair of the electrical misses that the repair stage's own route left

# The repair stage sizes on the extraction from before its route, and every
# net whose pins it moves is routed again. With the SRAMs closed to the global
# router, such a net can come back longer: in closure_2 the net from
# u_bank_read1/read_data[25] to a scan input beyond bank 3 went round the bank,
# and its sg13g2_sdfrbpq_1 drove 330 fF against 300. This stage reads the
# extraction of the repair stage's database, sizes up the driver of each slew
# or capacitance miss or, where no larger cell exists, moves its far loads
# behind a buffer at the driver, and routes the changed nets. The signal nets
# in the repair stage's routing violations are routed again with them. With no
# miss it writes the database as it read it.

source flow/partition/load.tcl
read_db $build/9_eco.odb
set ::clock_tree_built 1
read_partition_sdc flow/partition/ebc_partition.func.sdc
source flow/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Read the repair stage's extraction, made in a session of its own
foreach corner {slow fast} {
    read_spef -corner $corner $build/9_eco.$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
tee -quiet -variable electrical {report_check_types -max_slew -max_capacitance -violators -no_line_splits}
puts $electrical
set violators [regexp -all -inline -line {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $electrical]

# Read the signal nets that the repair stage's route left with a violation
# Their wires are taken off and routed again below, with the SRAMs closed.
set drc_report $build/9_eco_drc.rpt
if {![file readable $drc_report]} { error "eco_fix: missing $drc_report" }
set input [open $drc_report]
set drc_text [read $input]
close $input
set drc_nets {}
foreach {- name} [regexp -all -inline {net:(\S+)} $drc_text] {
    if {$name in {VDD VSS} || $name in $drc_nets} continue
    if {[$block findNet $name] eq "NULL"} { error "eco_fix: no net $name from $drc_report" }
    lappend drc_nets $name
}
puts "eco_fix: [llength $drc_nets] nets with a routing violation: $drc_nets"

# Count the hold endpoints under the margin on this extraction
# The repair stage fixes hold with a 0.1 ns margin on the extraction from
# before its own route. On closure_3's route the partition's sign-off then read
# +0.018 ns, and flat timing across both levels -0.019 ns at bank 1's data
# inputs in every partition (25 endpoints), so hold is repaired here again on
# the repair stage's own wires.
set hold_margin 0.1
proc hold_endpoints {margin} {
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin \
                          -group_path_count 10000 -endpoint_path_count 1] {
        set pin [get_property $path_end endpoint]
        lappend endpoints [list $pin [get_full_name $pin] [get_property $path_end slack]]
    }
    return $endpoints
}
set hold_count [llength [hold_endpoints $hold_margin]]
puts "eco_fix: $hold_count hold endpoints under $hold_margin ns"

if {[llength $violators] == 0 && [llength $drc_nets] == 0 && $hold_count == 0} {
    puts "eco_fix: no slew or capacitance miss, no routing violation and no hold endpoint under the margin"
    write_db $build/9_fix.odb
    puts "eco_fix: wrote $build/9_fix.odb unchanged"
    exit 0
}

# Record every cell's master
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
source flow/partition/sram_guard.tcl
source flow/partition/eco_guard.tcl
set sram_obstructions [close_srams_to_eco_route]
global_route -start_incremental

# Size up each driver, or buffer its far loads
# A load more than 100 um from the driver is far. The buffer stands beside the
# driver, so that the long wire hangs on the buffer's output, whose limit is
# 1.2 pF, and the driver keeps its near loads on a short net.
set far_distance [expr {100 * $units}]
set handled {}
foreach {line pin_name} $violators {
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
    set net [[[$block findInst [string map {[ \\[ ] \\]} $inst_name]] findITerm $term_name] getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        puts "eco_fix: $pin_name left, not a signal net"
        continue
    }
    if {[$net getName] in $handled} continue
    lappend handled [$net getName]
    set driver NULL
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq "NULL"} {
        puts "eco_fix: $pin_name left, its net [$net getName] has no cell driver"
        continue
    }
    set driver_inst [$driver getInst]
    set master_name [[$driver_inst getMaster] getName]

    # Buffer a slow SRAM input beside its pin
    # A larger driver does not help where the wire's own resistance gives the
    # slew: u_bank_sram1/u_macro/A_DIN[55] read 0.65 ns at the slow corner
    # with its driver sized up to sg13g2_buf_16 (closure_3). As the repair
    # stage does for the pins it found, a buffer just outside the pin edge
    # takes the long wire on its input, unless the driver already stands
    # within 20 um of the pin.
    set load_inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    set load_pin [$load_inst findITerm $term_name]
    if {[[$load_inst getMaster] isBlock] && [$load_pin isInputSignal]} {
        lassign [$load_pin getAvgXY] found pin_x pin_y
        lassign [$driver getAvgXY] found driver_x driver_y
        if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) > 20 * $units} {
            set box [$load_inst getBBox]
            set y [expr {$pin_y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + 6 * $units : [$box yMin] - 6 * $units}]
            set sta_pin [get_pins -quiet "[$load_inst getName]/$term_name"]
            if {[llength $sta_pin] != 1} { error "eco_fix: no single pin for $pin_name" }
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $sta_pin \
                -location [list [expr {double($pin_x) / $units}] [expr {double($y) / $units}]] -buffer_name fix_sram
            puts "eco_fix: $pin_name behind a buffer beside the SRAM"
            continue
        }
    }
    set larger NULL
    if {[regexp {^(sg13g2_\w+)_(\d+)$} $master_name -> base size]} {
        foreach candidate {2 4 8 16} {
            set master [[ord::get_db] findMaster ${base}_$candidate]
            if {$candidate > $size && $master ne "NULL"} {
                set larger $master
                break
            }
        }
    }
    if {$larger ne "NULL"} {
        puts "eco_fix: [$driver_inst getName] from $master_name to [$larger getName] for $pin_name"
        $driver_inst swapMaster $larger
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        lassign [$pin getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $far_distance} {
            set sta_pin [get_pins -quiet "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
            if {[llength $sta_pin] != 1} { error "eco_fix: no single pin for [[$pin getInst] getName]" }
            lappend far $sta_pin
        }
    }
    if {[llength $far] == 0} {
        puts "eco_fix: $pin_name left, $master_name is the largest and no load is far"
        continue
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $far \
        -location [list [expr {double($driver_x) / $units}] [expr {double($driver_y) / $units + 4.0}]] \
        -buffer_name fix_far
    puts "eco_fix: [llength $far] far loads of [$net getName] behind a buffer for $pin_name"
}

# Delay each hold endpoint beside its pin, as the repair stage does
set hold_added 0
for {set round 1} {$round <= 3} {incr round} {
    set inserted 0
    foreach endpoint [hold_endpoints $hold_margin] {
        lassign $endpoint pin pin_name slack
        if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name] || $term_name eq "RESET_B"} {
            puts [format "eco_fix: hold at %s left, %.3f ns" $pin_name $slack]
            continue
        }
        set missing [expr {$hold_margin - $slack}]
        if {$missing < 0.08} {
            set cell sg13g2_dlygate4sd1_1
        } elseif {$missing < 0.16} {
            set cell sg13g2_dlygate4sd2_1
        } else {
            set cell sg13g2_dlygate4sd3_1
        }
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        lassign [[$inst findITerm $term_name] getAvgXY] found x y
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + 6 * $units : [$box yMin] - 6 * $units}]
        }
        insert_buffer -buffer_cell $cell -load_pins $pin \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name fix_hold
        incr inserted
    }
    puts "eco_fix: hold round $round added $inserted delay cells"
    incr hold_added $inserted
    if {!$inserted} break
}
puts "eco_fix: $hold_added delay cells for hold"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Legalize the new and resized cells only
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

# Take the wires off every net of a changed cell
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
foreach name $drc_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco_fix: [llength $changed_insts] cells added or resized, wires taken off $rerouted nets"
global_route -end_incremental -congestion_report_file $build/9_fix_congestion.rpt
open_srams $sram_obstructions

# Fill the rows again and route the changed nets
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $build/9_fix_drc.rpt -verbose 1

# Put a diode beside each gate that still breaks the antenna rule
# repair_antennas routes the nets that get a diode again, so the SRAMs are
# closed to that route as well.
for {set round 1} {$round <= 3} {incr round} {
    check_antennas -report_file $build/9_fix_antenna_$round.rpt
    if {[ant::antenna_violation_count] == 0} break
    remove_fillers
    set sram_obstructions [close_srams_to_eco_route]
    repair_antennas -iterations 1 -ratio_margin 20
    open_srams $sram_obstructions
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $build/9_fix_drc.rpt -verbose 1
}
check_antennas -report_file $build/9_fix_antenna.rpt

write_db $build/9_fix.odb
puts "eco_fix: wrote $build/9_fix.odb"
