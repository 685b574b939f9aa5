# Partition repair on the routed wires

source flow/partition/load.tcl
read_db $build/8_route.odb
set ::clock_tree_built 1
read_partition_sdc flow/partition/ebc_partition.func.sdc
source flow/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Read the routed wires' parasitics
# eco_extract.tcl extracts them in a session of its own. Extraction rewrites
# each net's wire in place, and the detailed router cannot read back such a
# wire where it turns into the zero-extension end at an SRAM pin or a port
# (DRT-1010), so this session never extracts.
foreach corner {slow fast} {
    read_spef -corner $corner $build/8_route.$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/9_eco_before_electrical.rpt
check_antennas -report_file $build/9_eco_antenna_before.rpt

# Record every cell's master
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
# Close Metal2 to Metal5 over the SRAMs to the incremental global route
source flow/partition/sram_guard.tcl
source flow/partition/eco_guard.tcl
set sram_obstructions [close_srams_to_eco_route]
global_route -start_incremental

# Buffer each input port that reaches logic directly
# The scan inputs were stitched after the ports were buffered, and the
# repairs since may have taken a port buffer out, so every input is checked.
set port_buffers 0
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT"} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set direct 0
    foreach load [$net getITerms] {
        if {![regexp {^sg13g2_(buf|dlygate)} [[[$load getInst] getMaster] getName]]} {
            set direct 1
        }
    }
    if {!$direct} continue
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {[$box yMin] / double($units) - 6.0}]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location [list $x $y] \
        -buffer_name input_eco
    puts "eco: buffered input [$term getName]"
    incr port_buffers
}
puts "eco: buffered $port_buffers inputs at their ports"

# Buffer each output port that shares its net with logic
# A chain's scan_out joins its last flop's output net in the scan stage, so
# the port meets the logic that the same flop drives.
set output_buffers 0
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "OUTPUT"} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set pins [$net getITerms]
    if {[llength $pins] == 1 && [regexp {^sg13g2_buf} [[[[lindex $pins 0] getInst] getMaster] getName]]} continue
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {[$box yMin] / double($units) - 6.0}]
    set port [get_ports -quiet [string map {\\ {}} [$term getName]]]
    if {[llength $port] != 1} { error "eco: no single port [$term getName]" }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $port \
        -location [list $x $y] -buffer_name output_eco
    puts "eco: buffered output [$term getName]"
    incr output_buffers
}
puts "eco: buffered $output_buffers outputs at their ports"

# Buffer the register clock pins that the tree reaches with a slow edge
# The tree can hang a flop on an upper level's net hundreds of microns away
# (u_bank_read1/read_data[58] at 0.47 ns of slew at the slow corner, 369 ps
# at the typical one against 150 ps). A buffer beside the pins takes the
# long wire on its input. 0.18 ns at the slow corner is about 150 ps at the
# typical corner.
set clock_sinks [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > 0.18} {
        dict lappend clock_sinks [get_full_name [get_nets -of_objects $pin]] $pin
    }
}
dict for {net_name pins} $clock_sinks {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name -load_pins $pins \
        -location [list [expr {$x / $count / $units}] [expr {$y / $count / $units + 4.0}]] -buffer_name clock_eco
    puts "eco: buffered [llength $pins] clock pins on $net_name"
}

# Buffer the SRAMs' slow inputs at their pins
# The write data and BIST buses run from the loader to all five SRAMs, and
# their routed wires came out longer than any estimate, with up to 0.78 ns of
# slew against the SRAMs' 0.6 ns. The slew also raises the SRAMs' hold time,
# to 1.03 ns at the slow corner. A buffer just outside the pin edge leaves the
# long wire on a buffer's input, whose limit is 2.51 ns, and a short net to
# the SRAM that a new route does not change.
# The clock pins are left to the tree. A buffer at bank 1's clock pin made its
# clock 0.21 ns later at the fast corner than the flops' (0.97 against 0.77 ns),
# and hold repair in this session could not see it, because the new net has no
# parasitics.
set slow_pins [dict create]
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"] {
    set name [get_full_name $pin]
    regexp {^(.*)/([^/]+)$} $name -> macro_name pin_name
    set net [[[$block findInst $macro_name] findITerm $pin_name] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > 0.4} {
        dict set slow_pins $name [list $macro_name $pin_name $pin]
    }
}
set buffered 0
foreach {key names} $slow_pins {
    lassign $names macro_name pin_name sta_pin
    set macro [$block findInst $macro_name]
    set pin [$macro findITerm $pin_name]
    lassign [$pin getAvgXY] found x y
    set box [$macro getBBox]
    set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + 6 * $units : [$box yMin] - 6 * $units}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $sta_pin \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name sram_input$buffered
    incr buffered
}
puts "eco: buffered $buffered SRAM inputs over 0.4 ns of slew"

# Size up the drivers of the other slew and capacitance misses
# A larger driver keeps the routed wire as it is. The database keeps the
# brackets of bus names escaped, so names from the timer are escaped first.
tee -quiet -variable electrical {report_check_types -max_slew -max_capacitance -violators -no_line_splits}
set sized {}
foreach {line pin_name} [regexp -all -inline -line {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $electrical] {
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
    set net [[[$block findInst [string map {[ \\[ ] \\]} $inst_name]] findITerm $term_name] getNet]
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} continue
        set driver [$pin getInst]
        if {[$driver getName] in $sized} continue
        if {![regexp {^(sg13g2_\w+)_(\d+)$} [[$driver getMaster] getName] -> base size]} continue
        foreach larger {2 4 8 16} {
            set master [[ord::get_db] findMaster ${base}_$larger]
            if {$larger > $size && $master ne "NULL"} {
                puts "eco: [$driver getName] from ${base}_$size to ${base}_$larger for $pin_name"
                $driver swapMaster $master
                lappend sized [$driver getName]
                break
            }
        }
    }
}
puts "eco: sized up [llength $sized] drivers"

# Repair setup by sizing only, to a margin
# A buffer that repair adds drives a new net that has no parasitics, which
# hides its wire until sign-off, so setup is repaired by sizing and pin swaps.
# Flat timing of the chip has read some of the partition's own paths 0.12 to
# 0.2 ns worse than the partition's sign-off does, so setup is repaired to a
# margin of 0.15 ns.
repair_timing -setup -setup_margin 0.15 -sequence "sizeup,swap" -skip_last_gasp -repair_tns 100

# Delay each hold endpoint beside its pin
# repair_timing -hold puts its buffer at the driver, which leaves the long
# routed wire on a delay cell's output and times it with no parasitics (hold
# buffers driving 364 fF at sign-off). A delay cell beside the endpoint drives
# a net of a few microns instead, and the long wire keeps its extraction.
set hold_margin 0.1
set hold_added 0
for {set round 1} {$round <= 3} {incr round} {
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                          -group_path_count 10000 -endpoint_path_count 1] {
        set pin [get_property $path_end endpoint]
        lappend endpoints [list $pin [get_full_name $pin] [get_property $path_end slack]]
    }
    set inserted 0
    foreach endpoint $endpoints {
        lassign $endpoint pin pin_name slack
        if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name] || $term_name eq "RESET_B"} {
            puts [format "eco: hold at %s left, %.3f ns" $pin_name $slack]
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
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name hold
        incr inserted
    }
    puts "eco: hold round $round added $inserted delay cells"
    incr hold_added $inserted
    if {!$inserted} break
}
puts "eco: $hold_added delay cells for hold"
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
puts "eco: [llength $changed_insts] cells added or resized, wires taken off $rerouted nets"
global_route -end_incremental -congestion_report_file $build/9_eco_congestion.rpt
open_srams $sram_obstructions

# Fill the rows again and route the changed nets
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $build/9_eco_drc.rpt -verbose 1

# Put a diode beside each gate that still breaks the antenna rule
# Each round adds diodes only, so the other nets keep their wires. The SRAMs
# are closed while repair_antennas routes the nets that get a diode: in a
# build of closure_3, a round with them open took bank_word1[57] across bank
# 3, with 20 Metal5 shorts after 64 iterations and 40 after a second round.
# Diodes put in before detailed routing instead stopped it at once on a pin
# left with no access point (DRT-1231 at reset_branch_1861/X).
for {set round 1} {$round <= 3} {incr round} {
    check_antennas -report_file $build/9_eco_antenna_$round.rpt
    if {[ant::antenna_violation_count] == 0} break
    remove_fillers
    set sram_obstructions [close_srams_to_eco_route]
    repair_antennas -iterations 1 -ratio_margin 20
    open_srams $sram_obstructions
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $build/9_eco_drc.rpt -verbose 1
}
check_antennas -report_file $build/9_eco_antenna.rpt

write_db $build/9_eco.odb
puts "eco: wrote $build/9_eco.odb"
