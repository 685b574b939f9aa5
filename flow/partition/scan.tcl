# Partition scan stitching

source flow/partition/load.tcl
read_db $build/4_place.odb
read_partition_sdc flow/partition/ebc_partition.func.sdc
source flow/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set count [llength $flops]
set chains 16
set per_chain [expr {int(ceil(double($count) / $chains))}]
if {$per_chain > 256} {
    error "scan: $count flops need chains of $per_chain, over 256"
}
puts "scan: $count scan flops on $chains chains of at most $per_chain"

# Order each chain within a column of the outline
# The flops are cut into 16 columns of equal count from west to east. A chain
# runs down the west half of its column and back up the east half, so that it
# starts and ends near the spine edge, where its ports are.
set by_x [lsort -integer -index 1 $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set column [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $column] / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set east [lsort -integer -increasing -index 2 [lrange $column $half end]]
    lappend orders [concat $west $east]
}

# Stitch each chain from its scan_in port to its scan_out port
# The scan_out ports are tied low in the netlist until now. Each tie cell is
# removed and the port joins the last flop's output net.
set chain_file [open $build/ebc_partition.chains w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    foreach entry [lindex $orders $chain] {
        set inst [lindex $entry 0]
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [[$inst findITerm Q] getNet]
        lappend members [$inst getName]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    foreach pin [$tied getITerms] {
        set tie [$pin getInst]
        if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
            error "scan: scan_out\[$chain\] is driven by [[$tie getMaster] getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    $port disconnect
    $port connect $previous
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
    }
    puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
    foreach name $members {
        puts $chain_file "  $name"
    }
    puts [format "scan: chain %2d holds %d flops" $chain [llength $members]]
}
close $chain_file

# Buffer each scan input at its port
# The other inputs were buffered in placement, before the chains reached these
# ports. The buffers are not set dont_touch, because hold repair in the tree
# stage then stops on the port nets (RSZ-3009). The repair stage buffers any
# input that has lost its buffer by then.
for {set chain 0} {$chain < $chains} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {[$box yMin] / double($units) - 6.0}]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [[$term getNet] getName] -location [list $x $y] \
        -buffer_name scan_in_buffer
    set buffer [[lindex [[$term getNet] getITerms] 0] getInst]
    puts "scan: [$term getName] buffered by [$buffer getName]"
}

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
