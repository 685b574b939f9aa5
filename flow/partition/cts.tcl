# Partition clock tree and repair

source flow/partition/load.tcl
read_db $build/5_scan.odb
read_partition_sdc flow/partition/ebc_partition.func.sdc
source flow/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5

# Build the tree
# The kit's Liberty limits every output to a fanout of 8, so the leaf clusters
# hold at most 8 sinks and the trunk is rebuffered every 100 um.
clock_tree_synthesis -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100

# Buffer each SRAM's clock pins beside the SRAM
# The tree's macro branch stops at one level for the 10 SRAM clock pins, and
# it hung three SRAMs on one sg13g2_buf_16 net across the partition
# (clknet_1_1_1_clk, 0.48 pF after routing). The repair stage's route took
# that net to 0.54 pF, and bank 1's A_CLK then saw 0.76 ns of slew against
# the SRAM's 0.6 ns limit and a hold time of 0.49 ns, which left its write
# enable 0.105 ns short of hold at the fast corner. The tree's macro
# clustering options left that branch as it was. A buffer just outside each
# SRAM's pin edge takes the long wire on its input and gives the SRAM a short
# net and a sharp edge. The buffers are added before timing repair, so that
# setup and hold repair see the SRAMs' later clock.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set sram_clock_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set groups [dict create]
    foreach term {A_CLK A_BIST_CLK} {
        set pin [$inst findITerm $term]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        dict lappend groups [[$pin getNet] getName] $pin
    }
    dict for {net_name pins} $groups {
        set sta_pins {}
        set x 0.0
        set y 0.0
        foreach pin $pins {
            set sta_pin [get_pins -quiet "[$inst getName]/[[$pin getMTerm] getName]"]
            if {[llength $sta_pin] != 1} { error "cts: no single pin for [$inst getName]/[[$pin getMTerm] getName]" }
            lappend sta_pins $sta_pin
            lassign [$pin getAvgXY] found pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
        }
        set count [llength $pins]
        set x [expr {$x / $count}]
        set y [expr {$y / $count}]
        set box [$inst getBBox]
        set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + 6 * $units : [$box yMin] - 6 * $units}]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $sta_pins \
            -location [list [expr {$x / $units}] [expr {$y / $units}]] -buffer_name sram_clock
        [[lindex $pins 0] getNet] setSigType CLOCK
        incr sram_clock_buffers
    }
}
puts "cts: $sram_clock_buffers SRAM clock buffers"
if {$sram_clock_buffers < 5} { error "cts: only $sram_clock_buffers SRAM clock buffers for five SRAMs" }

# Propagate the clock through the new tree
set ::clock_tree_built 1
read_partition_sdc flow/partition/ebc_partition.func.sdc
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Report the tree
report_clock_skew -setup -corner slow -digits 3
report_clock_skew -hold -corner fast -digits 3

# Repair setup, then hold at both corners
# The flow's SDC leaves scan_en free, so the shift paths into each scan input
# are timed at the core clock and get their hold buffers here.
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# Report setup and hold
estimate_parasitics -placement
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $build/6_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 3 > $build/6_cts_hold.rpt
report_design_area

write_db $build/6_cts.odb
puts "cts: wrote $build/6_cts.odb"
