# Top clock tree and repair

source flow/top/load.tcl
source flow/top/phases.tcl
read_db $build/5_scan.odb
read_top_sdc $::env(FLOW_SDC)
source flow/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set tree_delay [partition_tree_center $views/ebc_partition_slow.lib]
puts [format "cts: partition clock tree paths centred at %.3f ns" $tree_delay]

# Repeat core_clk up the south channel
# The port's wire runs 1.2 mm up the channel to the spine, which took 1.2 ns
# from the port to the tree's root. Two fixed repeaters in the channel's rows
# split it into three.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_box [[$block findBTerm core_clk] getBBox]
set channel_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set channel_height [expr {[[[ord::get_db] findMaster ebc_partition] getHeight] / double($dbu)}]
set clock_net core_clk
foreach fraction {0.3 0.65} {
    set y [expr {$fraction * $channel_height}]
    set name clock_repeater[expr {round($fraction * 100)}]
    insert_buffer -buffer_cell sg13g2_buf_16 -net $clock_net -location [list $channel_x $y] \
        -buffer_name $name -net_name ${name}_out
    set repeater ""
    foreach load [[$block findNet $clock_net] getITerms] {
        if {[string match ${name}* [[$load getInst] getName]]} {
            set repeater [$load getInst]
        }
    }
    if {$repeater eq ""} {
        error "cts: no repeater $name on $clock_net"
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $y * $dbu && [$box yMax] > $y * $dbu && [$box xMin] < $channel_x * $dbu && [$box xMax] > $channel_x * $dbu} {
            set site [expr {[[$row getSite] getWidth]}]
            set x [expr {[$box xMin] + (round($channel_x * $dbu - [$box xMin]) / $site - 10) * $site}]
            $repeater setOrient [$row getOrient]
            $repeater setLocation $x [$box yMin]
        }
    }
    $repeater setPlacementStatus FIRM
    set clock_net [[[$repeater findITerm X] getNet] getName]
}

# Drive each partition's clk pin from a buffer beside its gate
# The partition gate (sg13g2_lgcp_1, the kit's only gate size) drove the wire
# to the partition's clk pin, 0.29 pF, with 1.8 ns of slew. The partitions'
# flops then came 1.2 ns late, and the tree delayed every other branch by 25
# buffers to match.
set gate_buffers 0
foreach inst [$block getInsts] {
    if {![regexp {u_partition_gate\.u_gate$} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set net [get_nets -of_objects [get_pins [$inst getName]/GCLK]]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_full_name $net] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name partition_clock$gate_buffers
    incr gate_buffers
}
if {$gate_buffers != 4} {
    error "cts: expected four partition clock gates, found $gate_buffers"
}
detailed_placement

# Build the tree without repair
# The kit's Liberty limits every output to a fanout of 8, so the leaf clusters
# hold at most 8 sinks and the trunk is rebuffered every 100 um. The tree
# builder balances the partitions' clk pins by the clock tree path of their
# view against the flop groups behind the other gates.
clock_tree_synthesis -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -balance_levels

# Keep tck's root buffer under its port
# The tree builder put it in the south channel, whose rows are the nearest to
# the port, and the port's wire ran along the die's edge to it across two of
# the partition's supply straps.
set spine_low 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "ebc_partition" && [$box yMin] == 0} {
        set spine_low [expr {max($spine_low, [$box yMax])}]
    }
}
proc hang_under_tck_port {spine_low} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tck_box [[$block findBTerm tck] getBBox]
    foreach load [[[$block findBTerm tck] getNet] getITerms] {
        set root [$load getInst]
        if {[string match sg13g2_buf_* [[$root getMaster] getName]]} {
            $root setLocation [expr {([$tck_box xMin] + [$tck_box xMax]) / 2}] [expr {$spine_low + 4 * $dbu}]
            puts "cts: moved [$root getName] under the tck port"
        }
    }
    detailed_placement
}
hang_under_tck_port $spine_low

# Propagate the clocks through the new tree
set ::clock_tree_built 1
read_top_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_clock_nets

# Move the repair's wire buffer on tck's port under the port too
# repair_clock_nets split the port's long wire with a buffer in the south
# channel, and the wire then ran sideways over partition 1 on TopMetal1 into
# the partition's supply straps.
hang_under_tck_port $spine_low
estimate_parasitics -placement
report_insertion "cts: built" $tree_delay

# Delay a branch until its sinks' mean arrival reaches a target
# Plain buffers are used, not delay cells, so that the branch scales with the
# tree from corner to corner. A delay cell matched at the slow corner left
# the free core_clk flops 0.18 ns late there and early at the fast corner.
proc delay_branch {name load_pins sink_pins target} {
    set count 0
    while {[set gap [expr {$target - [mean_arrival $sink_pins]}]] > 0.06} {
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $load_pins -load_pins_on_diff_nets \
            -buffer_name ${name}_delay$count -net_name ${name}_delayed$count
        detailed_placement
        estimate_parasitics -placement
        incr count
        if {$count > 80} {
            error "cts: $name is still [format %.3f $gap] ns early after 80 buffers"
        }
    }
    puts [format "cts: %s delayed by %d buffers to %.3f ns" $name $count [mean_arrival $sink_pins]]
}

# Hang a branch's sinks higher up its tree, behind a buffer of their own
# The tree builder delays the free core_clk flops (the phase counter, the
# shift enable and the core reset synchronizer) with up to 40 buffers on its
# trunk, and their branch came 0.6 ns after every other. Balanced to it,
# every flop of the top came 0.6 ns after the partitions' flops. The sinks
# move to the last net of their path that the clock reaches by the target
# less a margin, behind one sg13g2_buf_4, and the buffers left without loads
# go.
proc rehang_branch {name sink_pins target} {
    set block [ord::get_db_block]
    set sinks [lmap pin $sink_pins {sta::sta_to_db_pin $pin}]
    set old_net [[lindex $sinks 0] getNet]
    set net $old_net
    while 1 {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        if {[get_property [get_pins [$driver getName]/X] arrival_max_rise] <= $target - 0.3} break
        set net [[$driver findITerm A] getNet]
    }
    if {$net eq $old_net} {
        error "cts: $name found no earlier net"
    }
    set x 0
    set y 0
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] sx sy
        incr x $sx
        incr y $sy
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_rehung]
    $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block ${name}_rehung_out]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    foreach sink $sinks {
        $sink disconnect
        $sink connect $leaf
    }
    global_connect
    # Remove the buffers that now drive nothing
    set removed 0
    set net $old_net
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] } else { incr loads }
        }
        if {$loads > 0 || $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        set next [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $next
    }
    puts [format "cts: %s hung on %s behind %s, %d buffers removed" $name [$net getName] [$buffer getName] $removed]
    return [get_pins [$buffer getName]/A]
}

# Feed the mux's test input from the root of phase 3
# The tree builder hangs the mux's test input on a leaf of phase 3, so in
# shift the AXI flops were clocked a whole subtree after the loader's. The
# input moves to the gate's output before the branches are balanced, since
# its load on that net had left phase 3's flops 0.3 ns late when it moved
# after them; it is delayed to the functional input below.
set test_input [[[ord::get_db_block] findInst u_clock_unit.u_cfg_mux.u_mux] findITerm A1]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {gen_phase\\?\[3\\?\]\.u_group_gate\.u_gate$} [$inst getName]]} {
        set gate $inst
    }
}
$test_input disconnect
$test_input connect [[$gate findITerm GCLK] getNet]
estimate_parasitics -placement

# Balance every branch to the latest one
# The tree builder balances the partitions' clk pins, through the clock tree
# path of their view, against the flop groups only coarsely. With the root
# repeated in the channel, group 0 came 1.0 ns before the partitions. cfg_clk
# has its own port, and the phase counter and core reset synchronizer sit on
# the root of core_clk. Each early branch is delayed at its gate or mux
# input, or at its flops when it has no gate, which keeps its own tree.
set gate_pins {}
set axi_pins {}
set free_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [[$inst getMaster] getName] in {sg13g2_lgcp_1 ebc_partition}} continue
    set root [clock_root $inst]
    set pin [get_pins [$inst getName]/CLK]
    if {[string match *u_group_gate* $root]} {
        dict lappend gate_pins $root $pin
    } elseif {[string match *u_cfg_mux* $root]} {
        lappend axi_pins $pin
    } elseif {[[$clock getNet] getName] ne "tck" && ![string match u_tap* [$inst getName]]} {
        lappend free_pins $pin
    }
}
foreach pin $free_pins {
    lappend free_nets([get_full_name [get_nets -of_objects $pin]]) $pin
}
set partition_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {gen_phase\\?\[(\d)\\?\]\.u_partition_gate\.u_gate$} [$inst getName] -> phase]} {
        dict set partition_gates $phase [$inst getName]
    }
}
set means {}
dict for {phase gate} $partition_gates {
    lappend means [expr {[mean_arrival [get_pins u_part$phase/clk]] + $tree_delay}]
}
dict for {gate pins} $gate_pins {
    lappend means [mean_arrival $pins]
}
lappend means [mean_arrival $axi_pins]
set target [lindex [lsort -real $means] end]
set free_means {}
foreach net [array names free_nets] {
    lappend free_means [mean_arrival $free_nets($net)]
}
puts [format "cts: branches at %s ns, free flops at %s ns, balanced to %.3f ns" \
    [join [lmap mean $means {format %.3f $mean}] " "] [join [lmap mean $free_means {format %.3f $mean}] " "] $target]

dict for {phase gate} $partition_gates {
    delay_branch partition$phase [get_pins $gate/CLK] [get_pins u_part$phase/clk] [expr {$target - $tree_delay}]
}
dict for {gate pins} $gate_pins {
    regexp {gen_phase\\?\[(\d)\\?\]} $gate -> phase
    delay_branch group$phase [get_pins $gate/CLK] $pins $target
}
delay_branch cfg_clock [get_pins u_clock_unit.u_cfg_mux.u_mux/A0] $axi_pins $target
set branch 0
foreach net [lsort [array names free_nets]] {
    set entry $free_nets($net)
    if {[mean_arrival $free_nets($net)] > $target - 0.06} {
        set entry [rehang_branch core_free$branch $free_nets($net) $target]
        detailed_placement
        estimate_parasitics -placement
    }
    delay_branch core_free$branch $entry $free_nets($net) $target
    incr branch
}

# Delay the mux's test input to its functional input
set functional [mean_arrival [get_pins u_clock_unit.u_cfg_mux.u_mux/A0]]
delay_branch shift_axi [get_pins u_clock_unit.u_cfg_mux.u_mux/A1] [get_pins u_clock_unit.u_cfg_mux.u_mux/A1] $functional
detailed_placement
estimate_parasitics -placement
report_insertion "cts: balanced" $tree_delay

# Report the tree
report_clock_skew -setup -corner slow -digits 3
report_clock_skew -hold -corner fast -digits 3
report_clock_latency -include_internal_latency -digits 3 > $build/6_cts_latency.rpt

# Repair setup, then hold at both corners
# The flow's SDC leaves scan_en free, so the shift paths between the flops of
# a chain, which share one gate in shift as in capture, get their hold
# buffers here.
# Repair slew with test_mode free
# Under its case analysis, test_mode and the phase enables are constants,
# which repair_design skips, so their long wires to the gates and the clock
# mux stayed unbuffered. They switch in shift, and sign-off holds them to the
# slew limit in every mode.
unset_case_analysis [get_ports test_mode]
repair_design
read_top_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 0.05 -allow_setup_violations

detailed_placement
check_placement -verbose

# Report setup and hold
estimate_parasitics -placement
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $build/6_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 3 > $build/6_cts_hold.rpt
report_design_area
report_insertion "cts: repaired" $tree_delay

write_db $build/6_cts.odb
puts "cts: wrote $build/6_cts.odb"
