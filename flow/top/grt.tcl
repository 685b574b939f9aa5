# Top global route

source flow/top/load.tcl
read_db $build/6_shift.odb
set ::clock_tree_built 1
read_top_sdc $::env(FLOW_SDC)
source flow/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

# Place a diode at a point and join it to a net
proc add_diode {net x y name} {
    set cell [odb::dbInst_create $::block $::diode $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
}

# Protect the partitions' pins with diodes
# The partition's abstract carries no antenna values, so check_antennas can't
# see the gate area behind its inputs nor the diffusion behind its outputs.
# Each input gets a diode at its pin, in the spine beside the partition's
# edge, and each gate that a partition drives gets one beside it.
set inputs 0
set gates 0
foreach part [$block getInsts] {
    if {[[$part getMaster] getName] ne "ebc_partition"} continue
    set box [$part getBBox]
    foreach pin [$part getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$pin isInputSignal]} {
            lassign [$pin getAvgXY] found x y
            if {!$found} {
                error "grt: [$part getName]/[[$pin getMTerm] getName] has no pin shape"
            }
            set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - 4000 : [$box yMax] + 4000}]
            add_diode $net $x $y "antenna_[$part getName]_$inputs"
            incr inputs
        } elseif {[$pin isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $pin || ![$load isInputSignal]} continue
                set gate [$load getInst]
                if {[[$gate getMaster] getName] eq "ebc_partition"} continue
                lassign [$gate getLocation] x y
                add_diode $net $x $y "antenna_gate_$gates"
                incr gates
            }
        }
    }
}
puts "grt: $inputs diodes at partition inputs, $gates at gates that partitions drive"
global_connect
detailed_placement
check_placement -verbose

# Route signals and clocks on Metal2 to TopMetal1
# Metal2 and Metal3 lose more of their tracks to the cells' pins, so the
# global router leaves them more room. TopMetal1 keeps every track for the
# north and south ports over the partitions. The global router closed the
# top routing layer over a block, which left those ports only the channel
# (42,176 overflow), so TopMetal2 is named as the top layer with no
# capacity, for clocks too: tck, whose top layer was TopMetal1, stepped
# sideways over a partition and shorted to two of its straps. Nothing is
# routed on TopMetal2, which carries power only, and detailed routing stops
# at TopMetal1.
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-TopMetal2
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.0
set_global_routing_layer_adjustment TopMetal2 1.0

# Take the tree's non-default rules off its nets
# With overflow left over the partitions, the global router drops the rule of
# one clock net at a time and starts its overflow loop again after each, and
# that loop ran for over 15 minutes without an end.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "grt: took the non-default rule off $ndr_nets clock nets"

# Route
global_route -congestion_iterations 50 -congestion_report_file $build/7_grt_congestion.rpt \
    -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair on the routed wires
# The margins cover the step from the global route's estimate to the
# extraction, which the partition measured at up to 0.2 ns on long nets.
# The incremental route stops with GRT-0232 on the three overflows that the
# first route leaves, so every net is routed again.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 0.1 -allow_setup_violations
detailed_placement
check_placement -verbose
global_route -congestion_iterations 50 -congestion_report_file $build/7_grt_congestion_repair.rpt \
    -allow_congestion

# Repair antennas with diodes
# A jumper climbs one layer, and above TopMetal1 the router has no capacity,
# so a repair with jumpers stopped with GRT-0232.
repair_antennas -diode_only -allow_congestion -iterations 5 -ratio_margin 30
check_antennas

# Report
estimate_parasitics -global_routing
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 3 > $build/7_grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 3 > $build/7_grt_hold.rpt
report_design_area

# Fill the rows before detailed routing
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $build/7_grt.odb
puts "grt: wrote $build/7_grt.odb"
