# Top clock trim on the routed wires
#
# The repair stage balances each clock branch with sg13g2_buf_1 delay buffers
# of about 0.105 ns each, on its own extraction before it routes again. The
# four partitions' clk pins then came 0.138 ns apart in flat timing of
# closure_4 (1.629 to 1.767 ns, slow corner): about half of it the rounding
# to whole buffers, the rest the repair and sizing stages' own routes. The
# partitions are copies, so that spread adds straight to the partitions' own
# 0.686 ns of flop skew, and the chip's skew read 0.831 ns against its
# 0.8 ns limit (u_part1's earliest flop to u_part2's latest).
#
# This stage reads the sized database with its own extraction, and resizes
# the delay buffers of the four partition branches among sg13g2_buf_1, _2
# and _4, one at a time, until the clk pins' arrivals at the slow corner meet
# their mean within 5 ps or no resize brings a branch closer. Each resize is
# timed on the extracted wires before it is kept. The resized cells are
# legalized with every other cell held, and their nets routed again.

source flow/top/load.tcl
source flow/top/phases.tcl
read_db $build/9_size.odb
set ::clock_tree_built 1
read_top_sdc $::env(FLOW_SDC)
source flow/rc.tcl
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $build/9_size.$corner.spef
}

# The delay buffers that feed a net, nearest first (as in the repair stage)
proc trim_chain {net} {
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

# The latest arrival at a partition's clk pin, slow corner, in ns
proc trim_arrival {partition} {
    return [get_property [get_pins u_part$partition/clk] arrival_max_rise]
}

set gates [dict create]
foreach inst [$block getInsts] {
    if {[regexp {gen_phase\\?\[(\d)\\?\]\.u_partition_gate\.u_gate$} [$inst getName] -> phase]} {
        dict set gates $phase $inst
    }
}
set chains [dict create]
set arrivals [dict create]
foreach partition {0 1 2 3} {
    if {![dict exists $gates $partition]} { error "eco_clock: no clock gate for partition $partition" }
    set gate [dict get $gates $partition]
    set chain [trim_chain [[$gate findITerm CLK] getNet]]
    if {[llength $chain] == 0} { error "eco_clock: partition $partition's branch has no delay buffer" }
    dict set chains $partition $chain
    dict set arrivals $partition [trim_arrival $partition]
}
proc trim_report {label} {
    global arrivals
    set values [dict values $arrivals]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    puts [format "eco_clock: %s: clk pins %s ns, spread %.3f ns" $label \
        [join [lmap {p a} $arrivals {format "u_part%d %.3f" $p $a}] ", "] $spread]
    return $spread
}
set before [trim_report before]
set target [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / 4.0}]
puts [format "eco_clock: target %.3f ns" $target]

# Resize one delay buffer at a time on the branch farthest from the target
set masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set original [dict create]
set done {}
for {set round 0} {$round < 32} {incr round} {
    set worst ""
    dict for {partition arrival} $arrivals {
        if {$partition in $done} continue
        set off [expr {abs($arrival - $target)}]
        if {$worst eq "" || $off > [lindex $worst 1]} { set worst [list $partition $off] }
    }
    if {$worst eq "" || [lindex $worst 1] < 0.005} break
    lassign $worst partition off
    set best [list "" "" $off]
    foreach inst [dict get $chains $partition] {
        set name [$inst getName]
        set now [[$inst getMaster] getName]
        foreach master $masters {
            if {$master eq $now} continue
            replace_cell $name $master
            set trial [expr {abs([trim_arrival $partition] - $target)}]
            replace_cell $name $now
            if {$trial < [lindex $best 2]} { set best [list $name $master $trial] }
        }
    }
    lassign $best name master trial
    if {$name eq "" || $off - $trial < 0.002} {
        lappend done $partition
        continue
    }
    set inst [$block findInst $name]
    if {![dict exists $original $name]} { dict set original $name [[$inst getMaster] getName] }
    replace_cell $name $master
    foreach p {0 1 2 3} { dict set arrivals $p [trim_arrival $p] }
    puts [format "eco_clock: %s to %s, u_part%d %.3f ns from the target" $name $master $partition $trial]
}
set after [trim_report after]

# Keep only the cells whose master changed
set changed_insts {}
dict for {name master} $original {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $master} { lappend changed_insts $inst }
}
puts "eco_clock: [llength $changed_insts] delay buffers resized"
if {[llength $changed_insts] == 0 || $after >= $before} {
    # Nothing to gain: put back whatever was tried and keep the database
    dict for {name master} $original { replace_cell $name $master }
    write_db $build/9_trim.odb
    puts "eco_clock: wrote $build/9_trim.odb unchanged"
    return
}

# Legalize the resized cells only, with every other cell held
remove_fillers
global_route -start_incremental -allow_congestion
set held {}
foreach inst [$block getInsts] {
    if {$inst in $changed_insts} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off the resized cells' nets and route them again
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
puts "eco_clock: wires taken off $rerouted nets"
if {[catch {global_route -end_incremental -allow_congestion} message]} {
    error "eco_clock: the incremental route stopped: $message"
}
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
detailed_route -output_drc $build/9_trim_drc.rpt -droute_end_iter 40 -verbose 1

# Put a diode beside each gate that breaks the antenna rule again
for {set round 1} {$round <= 2} {incr round} {
    check_antennas -report_file $build/9_trim_antenna_$round.rpt
    if {[ant::antenna_violation_count] == 0} break
    remove_fillers
    repair_antennas -diode_only -allow_congestion -iterations 1 -ratio_margin 10
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $build/9_trim_drc.rpt -droute_end_iter 40 -verbose 1
}
check_antennas -report_file $build/9_trim_antenna.rpt

write_db $build/9_trim.odb
puts "eco_clock: wrote $build/9_trim.odb"
