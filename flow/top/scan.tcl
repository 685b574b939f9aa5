# Top scan stitching

source flow/top/load.tcl
source flow/top/phases.tcl
read_db $build/4_place.odb
read_top_sdc $::env(FLOW_SDC)
source flow/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# Return the flop whose D input a synchronizer's first stage drives, or ""
proc second_stage {inst} {
    if {![string match *stage1* [$inst getName]]} {
        return ""
    }
    set found ""
    foreach pin [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$pin getMTerm] getName] eq "D" && [[$pin getInst] findITerm SCD] ne "NULL"} {
            lappend found [$pin getInst]
        }
    }
    if {[llength $found] != 1} {
        error "scan: [$inst getName] drives [llength $found] flops' D inputs, not one"
    }
    return [lindex $found 0]
}

# Collect the scan flops of each phase by their clock gate or mux
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set phase [shift_phase $inst]
    if {$phase < 0} {
        error "scan: [$inst getName] is a scan flop outside the shift phases"
    }
    lassign [$inst getLocation] x y
    lappend roots($phase,[clock_root $inst]) [list $inst $x $y]
}

# Split each phase into its two chains
# A phase behind two roots (the loader's gate and the AXI clock mux on phase
# 3) gets one chain a root, so that no chain mixes the two trees. A phase
# behind one gate is cut at the median x into a west and an east chain.
for {set phase 0} {$phase < 4} {incr phase} {
    set names [lsort [array names roots "$phase,*"]]
    if {[llength $names] == 2} {
        set chains($phase) [list $roots([lindex $names 0]) $roots([lindex $names 1])]
    } elseif {[llength $names] == 1} {
        set flops [lsort -integer -index 1 $roots([lindex $names 0])]
        set half [expr {[llength $flops] / 2}]
        set west [lrange $flops 0 [expr {$half - 1}]]
        set east [lrange $flops $half end]
        # A synchronizer's two stages stay in one chain
        foreach entry $west {
            set second [second_stage [lindex $entry 0]]
            if {$second eq ""} continue
            set at [lsearch -exact -index 0 $east $second]
            if {$at >= 0} {
                lappend west [lindex $east $at]
                set east [lreplace $east $at $at]
            }
        }
        foreach entry $east {
            set second [second_stage [lindex $entry 0]]
            if {$second eq ""} continue
            set at [lsearch -exact -index 0 $west $second]
            if {$at >= 0} {
                lappend east [lindex $west $at]
                set west [lreplace $west $at $at]
            }
        }
        set chains($phase) [list $west $east]
    } else {
        error "scan: phase $phase has [llength $names] clock roots: $names"
    }
}

# Order a chain from west to east in columns of twelve flops
# Each column runs south to north and the next north to south, so that
# neighbours in the chain are neighbours in the spine.
proc order_chain {flops} {
    set by_x [lsort -integer -index 1 $flops]
    set order {}
    set column 0
    for {set first 0} {$first < [llength $by_x]} {incr first 12} {
        set group [lrange $by_x $first [expr {$first + 11}]]
        set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -integer $direction -index 2 $group]
        incr column
    }
    # Put each synchronizer's second stage right after its first, so that
    # the first stage's output reaches no flop but the second, in the chain
    # as in function. With the chain's next flop on it, the crossing check
    # found a first stage feeding two flops.
    foreach entry $order {
        set second [second_stage [lindex $entry 0]]
        if {$second eq ""} continue
        set at [lsearch -exact -index 0 $order $second]
        if {$at < 0} {
            error "scan: [[lindex $entry 0] getName] has its second stage [$second getName] in another chain"
        }
        set moved [lindex $order $at]
        set order [lreplace $order $at $at]
        set first [lsearch -exact -index 0 $order [lindex $entry 0]]
        set order [linsert $order [expr {$first + 1}] $moved]
    }
    # Keep a synchronizer's first stage off the chain's end, because its
    # output would then reach scan_out straight from a crossing.
    set last [lindex $order end]
    if {[string match *stage1* [[lindex $last 0] getName]]} {
        set order [linsert [lrange $order 0 end-1] end-1 $last]
    }
    return $order
}


# Return the cell that drives a port
proc scan_out_driver {port} {
    foreach pin [[$port getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    error "scan: [$port getName] has no driver"
}

# Stitch each chain from its scan_in port to its scan_out port
# scan_out[7:0] are driven by port buffers from a tie cell until now. Each
# buffer's input moves to the last flop's Q, and the tie cell goes once
# nothing else uses it.
set chain_file [open $build/ebc_top.chains w]
for {set chain 0} {$chain < 8} {incr chain} {
    set phase [expr {$chain / 2}]
    set members [order_chain [lindex $chains($phase) [expr {$chain % 2}]]]
    if {[llength $members] > 256} {
        error "scan: chain $chain holds [llength $members] flops, over 256"
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $members {
        set data [[lindex $entry 0] findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [[[lindex $entry 0] findITerm Q] getNet]
    }
    set last [lindex $members end 0]
    if {[string match *stage1* [$last getName]]} {
        error "scan: chain $chain ends on the synchronizer stage [$last getName]"
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set driver [scan_out_driver $port]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
        set tie_net [$port getNet]
        $port disconnect
        $port connect $previous
    } elseif {[string match sg13g2_buf_* $master]} {
        set input [$driver findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $previous
    } else {
        error "scan: scan_out\[$chain\] is driven by a $master"
    }
    set loads 0
    foreach pin [$tie_net getITerms] {
        if {![$pin isOutputSignal]} { incr loads }
    }
    incr loads [llength [$tie_net getBTerms]]
    if {$loads == 0} {
        foreach pin [$tie_net getITerms] {
            odb::dbInst_destroy [$pin getInst]
        }
        odb::dbNet_destroy $tie_net
        puts "scan: removed the tie cell of scan_out\[$chain\]"
    }

    puts $chain_file "chain $chain phase $phase scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
    foreach entry $members {
        puts $chain_file "  [[lindex $entry 0] getName]"
    }
    puts [format "scan: chain %d on phase %d holds %d flops, last %s" $chain $phase [llength $members] [$last getName]]
}
close $chain_file

# Buffer the new scan wires
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Report the shift paths at the core clock
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -digits 3 > $build/5_scan_setup.rpt

write_db $build/5_scan.odb
puts "scan: wrote $build/5_scan.odb"
