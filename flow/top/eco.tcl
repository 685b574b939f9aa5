# Top repair on the routed wires

source flow/top/load.tcl
source flow/top/phases.tcl
source flow/partition/extract.tcl
read_db $build/8_route.odb
set ::clock_tree_built 1
read_top_sdc $::env(FLOW_SDC)
source flow/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# Time the routed wires as sign-off does
extract_corners $build/9_eco_before
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
set tree_center [partition_tree_center $views/ebc_partition_slow.lib]
report_insertion "eco: routed" $tree_center

# Return the delay buffers that feed a net, nearest first
# They are the sg13g2_buf_1 chains that the clock tree stage put on each
# branch (named NAME_delayN), above the buffer that a rehung branch got.
proc delay_chain {net} {
    set chain {}
    while {$net ne "NULL"} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} break
        set name [$driver getName]
        if {[regexp {_delay\d+$} $name]} {
            lappend chain $driver
        } elseif {![string match *_rehung $name]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

# Take a buffer out of a clock branch, and join its loads to its input net
proc unbuffer {inst} {
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm X] getNet]
    foreach pin [$out getITerms] {
        if {[$pin isOutputSignal]} continue
        $pin disconnect
        $pin connect $in
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}

# Return each port's own wire: a port's net that reaches one buffer or delay
# cell beside the antenna diodes
proc port_wires {} {
    set wires {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$net getSigType] ne "SIGNAL"} continue
        set cells [lsearch -all -inline -not -glob [lmap pin [$net getITerms] {[[$pin getInst] getMaster] getName}] sg13g2_antenna*]
        if {[llength $cells] == 1 && [regexp {^sg13g2_(buf|dlygate)} [lindex $cells 0]]} {
            lappend wires [$net getName]
        }
    }
    return $wires
}

# Balance the clock branches again on the extracted wires
# The clock tree stage balances on the placement estimate, which sign-off's
# extraction then moved by up to 0.4 ns a branch: the top's flop groups came
# 0.3 to 0.6 ns apart and 0.75 ns after the partitions' flops, for 1.376 ns
# of skew over every sink. Each branch's mean arrival at the slow corner is
# measured here (a partition's clk pin plus the middle of its view's clock
# tree paths), and each branch gains or loses sg13g2_buf_1 delay buffers at
# its gate, mux or flops to the common target. The target is the median
# branch, raised to the earliest mean that the latest branch can reach by
# losing all its delay buffers. Every wire is routed again below.
remove_fillers
set branches {}
set gate_pins {}
set axi_pins {}
set free_pins {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [[$inst getMaster] getName] in {sg13g2_lgcp_1 ebc_partition}} continue
    set root [clock_root $inst]
    set pin [get_pins [$inst getName]/CLK]
    if {[regexp {gen_phase\\?\[(\d)\\?\]\.u_group_gate} $root -> phase]} {
        dict lappend gate_pins $phase $pin
        dict set gate_roots $phase $root
    } elseif {[string match *u_cfg_mux* $root]} {
        lappend axi_pins $pin
    } elseif {[[$clock getNet] getName] ne "tck" && ![string match u_tap* [$inst getName]]} {
        dict lappend free_pins [[$clock getNet] getName] $pin
    }
}
foreach inst [$block getInsts] {
    if {[regexp {gen_phase\\?\[(\d)\\?\]\.u_partition_gate\.u_gate$} [$inst getName] -> phase]} {
        set entry [$inst findITerm CLK]
        lappend branches [list partition$phase [get_pins [$inst getName]/CLK] [$entry getNet] [get_pins u_part$phase/clk] $tree_center]
    }
}
dict for {phase pins} $gate_pins {
    set gate [dict get $gate_roots $phase]
    lappend branches [list group$phase [get_pins $gate/CLK] [[$block findInst $gate] findITerm CLK] $pins 0.0]
}
set mux u_clock_unit.u_cfg_mux.u_mux
lappend branches [list cfg_clock [get_pins $mux/A0] [[[$block findInst $mux] findITerm A0] getNet] $axi_pins 0.0]
dict for {net pins} $free_pins {
    # A rehung branch takes its delay at its own buffer's input
    set entry $pins
    set chain_net [$block findNet $net]
    foreach pin [$chain_net getITerms] {
        if {[$pin isOutputSignal] && [string match *_rehung [[$pin getInst] getName]]} {
            set entry [get_pins [[$pin getInst] getName]/A]
        }
    }
    lappend branches [list free_[llength $branches] $entry $chain_net $pins 0.0]
}
if {[llength $branches] < 10} {
    error "eco: found [llength $branches] clock branches, expected at least 10"
}
set means {}
set floors {}
set stage_delays {}
foreach branch $branches {
    lassign $branch name entry chain_net sinks offset
    if {[string match "*dbITerm*" $chain_net]} { set chain_net [$chain_net getNet] }
    set mean [expr {[mean_arrival $sinks] + $offset}]
    set chain {}
    set removable 0.0
    foreach buffer [delay_chain $chain_net] {
        set stage [expr {[get_property [get_pins [$buffer getName]/X] arrival_max_rise] - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
        set removable [expr {$removable + $stage}]
        lappend stage_delays $stage
        lappend chain [list $buffer $stage]
    }
    dict set found $name [list $mean $chain]
    lappend means $mean
    lappend floors [expr {$mean - $removable}]
    puts [format "eco: branch %-12s mean %.3f ns, %d delay buffers (%.3f ns)" $name $mean [llength $chain] $removable]
}
if {![llength $stage_delays]} {
    error "eco: no clock branch has a delay buffer"
}
set sorted [lsort -real $means]
set median [lindex $sorted [expr {[llength $sorted] / 2}]]
set target [expr {max($median, [lindex [lsort -real $floors] end])}]
set per_buffer [expr {[tcl::mathop::+ {*}$stage_delays] / [llength $stage_delays]}]
puts [format "eco: branches from %.3f to %.3f ns, balanced to %.3f ns, %.3f ns a delay buffer" [lindex $sorted 0] [lindex $sorted end] $target $per_buffer]
foreach branch $branches {
    lassign $branch name entry chain_net sinks offset
    lassign [dict get $found $name] mean chain
    set gap [expr {$target - $mean}]
    set change 0
    if {$gap > 0} {
        set count [expr {int(round($gap / $per_buffer))}]
        for {set at 0} {$at < $count} {incr at} {
            insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $entry -load_pins_on_diff_nets \
                -buffer_name ${name}_eco_delay$at -net_name ${name}_eco_delayed$at
            incr change
        }
    } else {
        foreach link $chain {
            lassign $link buffer stage
            if {-$gap < $stage / 2} break
            set gap [expr {$gap + $stage}]
            unbuffer $buffer
            incr change -1
        }
    }
    puts [format "eco: branch %-12s %+d delay buffers, %+.3f ns left" $name $change $gap]
}

# Move delay cells off the ports' own wires
# Hold repair in the global route stage put delay cells on the wires from
# scan_in[2], scan_in[3] and scan_in[5] to their edge buffers, in the south
# channel's rows, with the wires' diodes beside them. Each such string is
# moved behind its edge buffer, and the cells and diodes are placed beside
# the buffer, so that the port's wire runs straight to the spine again.
proc off_wire_cells {net} {
    set cells {}
    set diodes {}
    foreach pin [$net getITerms] {
        if {[string match sg13g2_antenna* [[[$pin getInst] getMaster] getName]]} {
            lappend diodes [$pin getInst]
        } elseif {![$pin isOutputSignal]} {
            lappend cells [$pin getInst]
        }
    }
    return [list $cells $diodes]
}
set moved_strings 0
foreach bterm [$block getBTerms] {
    set port_net [$bterm getNet]
    if {[$port_net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
    lassign [off_wire_cells $port_net] cells diodes
    if {[llength $cells] != 1 || ![string match sg13g2_dlygate* [[[lindex $cells 0] getMaster] getName]]} continue
    set string {}
    set cell [lindex $cells 0]
    while {[string match sg13g2_dlygate* [[$cell getMaster] getName]]} {
        lappend string $cell
        set cells [lindex [off_wire_cells [[$cell findITerm X] getNet]] 0]
        if {[llength $cells] != 1} break
        set cell [lindex $cells 0]
    }
    if {![string match sg13g2_buf_* [[$cell getMaster] getName]] || [llength $cells] != 1} {
        puts "eco: [$bterm getName] keeps its delay cells, no single edge buffer behind them"
        continue
    }
    set edge_buffer $cell
    set last [lindex $string end]
    set middle_net [[$last findITerm X] getNet]
    set load_net [[$edge_buffer findITerm X] getNet]
    [$edge_buffer findITerm A] disconnect
    [$edge_buffer findITerm X] disconnect
    [$last findITerm X] disconnect
    [$last findITerm X] connect $load_net
    [[lindex $string 0] findITerm A] disconnect
    [[lindex $string 0] findITerm A] connect $middle_net
    [$edge_buffer findITerm X] connect $middle_net
    [$edge_buffer findITerm A] connect $port_net
    lassign [$edge_buffer getLocation] x y
    foreach inst [concat $string $diodes] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    puts "eco: moved [llength $string] delay cells and [llength $diodes] diodes of [$bterm getName] behind [$edge_buffer getName]"
    incr moved_strings
}
detailed_placement

# Repair setup and hold on the extracted wires
# repair_design is not run here, because a buffer that it adds drives a new
# net without parasitics. The hold margin covers the change that routing
# every net again brings, as in the partition.
# The repair needs the incremental global route (without it repair_timing
# crashed), but every net is routed again below, so a stop of its last step
# with GRT-0232 is only reported.
# Hold each port's own wire out of the repairs
# Hold repair here put a delay cell on the wire from scan_in[7] to its edge
# buffer, in the south channel's rows, and the rerouted wire ran sideways over
# partition 0 on TopMetal1 into its straps and five port wires. The wires are
# released again ahead of antenna repair, which cannot join a diode to a
# dont_touch net (ODB-0373).
set port_wires [port_wires]
set_dont_touch [get_nets $port_wires]
puts "eco: [llength $port_wires] port wires held from repair"
global_route -start_incremental -allow_congestion
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 0.1 -allow_setup_violations
detailed_placement
if {[catch {global_route -end_incremental -allow_congestion} message]} {
    puts "eco: the incremental route stopped: $message"
}

# Route every signal net again
# Rerouting only the changed nets stops the router on pins of unchanged cells
# beside moved ones (DRT-1231), and the incremental global route stopped with
# GRT-0232, so every signal wire is rebuilt from a fresh global route with
# the settings of the global route stage.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-TopMetal2
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.0
set_global_routing_layer_adjustment TopMetal2 1.0
global_route -congestion_iterations 50 -congestion_report_file $build/9_eco_congestion.rpt \
    -allow_congestion -verbose

# Repair slew, capacitance and hold on the new route's wires
# The load bus's flops drove up to 676 fF against 600 once extracted, since
# nothing repaired the routed wires' loads. The new route's estimate is what
# the detailed route will follow. With a margin of 15%, sign-off still found
# 683 fF on the load bus, so the margin is 30%. The hold margin of 0.05 ns
# left -0.084 ns at a scan input once extracted, so it is 0.1 ns. Every net
# is routed again after it, because the incremental route stopped with
# GRT-0232 here.
estimate_parasitics -global_routing
repair_design -cap_margin 30 -slew_margin 15
repair_timing -hold -hold_margin 0.1 -allow_setup_violations
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $build/9_eco_congestion_repair.rpt \
    -allow_congestion

# Fill the rows again and route
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
detailed_route -output_drc $build/9_eco_drc.rpt -droute_end_iter 40 -verbose 1

# Repair the antennas that the detailed route left, and route again
check_antennas -report_file $build/9_eco_antenna_first.rpt
# Diodes only: a jumper climbs one layer, and above TopMetal1 the global
# router has no capacity, so each repair with jumpers stopped with GRT-0232
# and left the nets it had ripped up without a route (71 unrouted nets).
# A second round is run because the first round's route broke the rule
# again on a broadcast bus trunk (ratio 411 on Metal3).
unset_dont_touch [get_nets $port_wires]
for {set round 1} {$round <= 2} {incr round} {
    remove_fillers
    set repaired [repair_antennas -diode_only -allow_congestion -iterations 3 -ratio_margin 10]
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    if {!$repaired} break
    puts "eco: antenna repair round $round"
    detailed_route -output_drc $build/9_eco_drc.rpt -droute_end_iter 40 -verbose 1
}
check_antennas -report_file $build/9_eco_antenna.rpt

write_db $build/9_eco.odb
puts "eco: wrote $build/9_eco.odb"
