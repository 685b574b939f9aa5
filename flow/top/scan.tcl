# Top scan stitching

source flow/top/load.tcl
source flow/top/phases.tcl
read_db $build/4_place.odb
read_top_sdc $::env(FLOW_SDC)
source flow/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# Take the synchronizers' stages off the scan flops
# The floorplan stage made every phase flop a scan flop, so the stages of
# u_bist.u_start_sync and u_cfg_reset came with a scan mux on the shift
# enable, and the crossing check reads that mux as logic between the two
# stages. Each stage is made again as a plain flop under its own name, at the
# same place, and stays off the chains. The other synchronizers are on the
# free core_clk or on tck and were never replaced.
set plain_master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set unscanned {}
foreach inst [$block getInsts] {
    if {![regexp {\.stage[12]\$} [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets {}
    foreach pin {D CLK RESET_B Q} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $plain_master $name]
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    lappend unscanned $name
}
puts "scan: [llength $unscanned] synchronizer stages made plain flops: [join $unscanned {, }]"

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
    return $order
}

# Return the net that a chain starts from: the output of the scan_in port's
# edge buffer, so that the chain keeps the buffer that placement put under
# the port
proc scan_in_net {port} {
    set net [$port getNet]
    set loads [lmap pin [$net getITerms] {$pin getInst}]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
        error "scan: [$port getName] reaches [llength $loads] cells, not one edge buffer"
    }
    return [[[lindex $loads 0] findITerm X] getNet]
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
    set previous [scan_in_net [$block findBTerm "scan_in\[$chain\]"]]
    foreach entry $members {
        set data [[lindex $entry 0] findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [[[lindex $entry 0] findITerm Q] getNet]
    }
    set last [lindex $members end 0]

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
