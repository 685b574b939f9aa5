# Top placement

set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set_thread_count $::env(TOP_THREADS)

# Read the grid, the partition's placed view and the slow corner
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(PARTITION_LEF)
read_db $::env(PDN_ODB)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $views/ebc_partition_slow.lib
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# Keep the cells that the kit bars from mapping
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ebc_partition"} {
        set box [$inst getBBox]
        lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Place globally in the spine
# The timing-driven mode is left off because its rebuffering stops with
# RSZ-2008 (wire step options empty) on the spine's long nets. Timing is
# repaired after repair_design has buffered them.
puts "place: global placement of [llength [get_cells *]] instances"
global_placement -density 0.60 -pad_left 1 -pad_right 1
estimate_parasitics -placement
puts "place: after global placement"
report_worst_slack -max
report_tns

# Buffer the partitions' pins that join a port
# These wires run 1.2 mm over a partition on TopMetal1, where no buffer can
# stand, and repair_design sees no limit on a partition's pins. A partition's
# scan_out drove 0.79 pF, and a port drove 0.54 pF into a partition's scan_in.
# A buffer in the spine beside each pin takes its side of the wire.
set port_buffers 0
foreach part [$block getInsts] {
    if {[[$part getMaster] getName] ne "ebc_partition"} continue
    set box [$part getBBox]
    foreach pin [$part getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![llength [$net getBTerms]]} continue
        lassign [$pin getAvgXY] found x y
        set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - 8000 : [$box yMax] + 8000}]
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set sta_pin [get_pins [$part getName]/[[$pin getMTerm] getName]]
        if {[$pin isOutputSignal]} {
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects $sta_pin]] \
                -location $location -buffer_name port_buffer$port_buffers
        } else {
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $sta_pin \
                -location $location -buffer_name port_buffer$port_buffers
        }
        incr port_buffers
    }
}
puts "place: $port_buffers buffers at partition pins on port nets"

# Buffer every port at the spine's edge
# A north or south port's wire runs straight over the partition to a buffer
# at the same x, and only the buffer's side of the net turns along the spine.
# A west or east port gets its buffer at the die's edge beside it, and an
# output there is buffered alone, so that the flop behind it keeps its own
# loads (the output queue reads blk_data back). The clock ports are left to
# the tree, which built no tree below a buffer here (tck's 62 flops hung on
# one buffer).
set spine_low 0
set spine_high [$block getDieArea]
set die_right [$spine_high xMax]
set spine_high [$spine_high yMax]
foreach box $partition_boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 == 0} {
        set spine_low [expr {max($spine_low, $y1)}]
    } else {
        set spine_high [expr {min($spine_high, $y0)}]
    }
}
set edge_buffers 0
set side_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in {core_clk cfg_clk tck}} continue
    set box [$bterm getBBox]
    if {[$box yMin] > $spine_low && [$box yMax] < $spine_high} {
        if {![llength [$net getITerms]]} continue
        set x [expr {[$box xMin] == 0 ? 4.0 : $die_right / double($dbu) - 8.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[$bterm getIoType] eq "OUTPUT"} {
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_ports [$bterm getName]] \
                -location [list $x $y] -buffer_name side_buffer$side_buffers
        } else {
            insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
                -location [list $x $y] -buffer_name side_buffer$side_buffers
        }
        incr side_buffers
        continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMin] < $spine_low ? $spine_low / double($dbu) + 4.0 : $spine_high / double($dbu) - 8.0}]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
        -location [list $x $y] -buffer_name edge_buffer$edge_buffers
    incr edge_buffers
}
puts "place: $edge_buffers north and south ports buffered at the spine edge"
puts "place: $side_buffers west and east ports buffered at the die edge"

# Keep the repairs off each port's own wire
# Hold repair in the later stages put delay cells on the wire from a south
# port to its edge buffer (scan_in[2], scan_in[7]). The nearest rows were in
# the south channel, so the wire ran sideways over a partition on TopMetal1
# and shorted to its straps and to other ports' wires, and the edge buffer
# was no longer next to the port. A port's net that reaches only its buffer
# is set dont_touch, so that repair works behind the buffer. The shift stage
# releases them, because antenna repair cannot join a diode to such a net.
set held_wires 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    if {![string match sg13g2_buf_* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} continue
    set_dont_touch [get_nets [$net getName]]
    incr held_wires
}
puts "place: $held_wires port wires held from repair"

# Build a tree for each bus that a flop broadcasts to the four partitions
# The load, BIST, key and readout address buses run from one flop along the
# spine to pins of the same x on the north and south partition of each side.
# repair_design sized these flops up to the 600 fF limit of sg13g2_sdfrbpq_2
# on the estimate and left them there, and the extraction then read up to
# 673 fF. Each bit gets an sg13g2_buf_4 in the middle of the spine at each
# side's pin pair, and an sg13g2_buf_8 beside the flop that drives the two,
# so that the flop sees only its own short wire. The trunk to a branch buffer
# runs up to 1.5 mm on Metal3, which broke the antenna rule at three branch
# buffers after the last route (ratios 234 to 304 against 200), so each
# branch buffer gets a diode at its input.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set spine_middle [expr {($spine_low + $spine_high) / 2.0 / $dbu}]
set bus_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set sides [dict create]
    set driver ""
    set others 0
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isOutputSignal]} {
            set driver $inst
        } elseif {[[$inst getMaster] getName] eq "ebc_partition"} {
            set side [expr {[$inst getName] in {u_part0 u_part2} ? "west" : "east"}]
            dict lappend sides $side [list [$inst getName]/[[$pin getMTerm] getName] [lindex [$pin getAvgXY] 1]]
        } else {
            incr others
        }
    }
    if {$driver eq "" || [$driver findITerm CLK] eq "NULL" || $others > 2} continue
    if {[dict size $sides] != 2 || [llength [dict get $sides west]] != 2 || [llength [dict get $sides east]] != 2} continue

    set base [string trim [regsub -all {[^A-Za-z0-9]+} [$net getName] _] _]
    set branch_inputs {}
    dict for {side pins} $sides {
        set x [expr {([lindex $pins 0 1] + [lindex $pins 1 1]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [lmap pin $pins {lindex $pin 0}]] \
            -location [list $x $spine_middle] -buffer_name ${base}_$side
        lappend branch_inputs [get_pins ${base}_$side*/A]
    }
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $branch_inputs \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${base}_root
    foreach pin $branch_inputs {
        set buffer [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set diode [odb::dbInst_create $block $diode_master [$buffer getName]_diode]
        $diode setLocation {*}[$buffer getLocation]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [[$buffer findITerm A] getNet]
    }
    incr bus_nets
}
puts "place: $bus_nets broadcast bus bits buffered at the driver and at each side, with a diode at each side"

# Build the reset trees
source [file join [file dirname [info script]] reset_tree.tcl]
build_reset_trees

# Buffer the spine's long wires and fix slew and capacitance
set_max_fanout 8 [current_design]
repair_design
puts "place: after repair_design"

# Legalize, then repair setup on the estimated wires
# A few cells on the clock ports' nets are placed in the blocked south
# channel, up to 1.2 mm from the spine's rows, so they may move that far.
detailed_placement -max_displacement {1000 1300}

# Open the south channel's rows to repair buffers
# The long wires from the clock and reset ports up the channel need them.
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box getDX] < 100 * $dbu} {
        $blockage setSoft
    }
}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Summarize timing on the flow's constraints
puts "place: final report"
report_design_area
report_worst_slack -max
report_tns

write_db $::env(PLACE_ODB)
write_def [file rootname $::env(PLACE_ODB)].def
