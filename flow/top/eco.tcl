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
report_insertion "eco: routed" [partition_tree_delay $views/ebc_partition_slow.lib]

# Repair setup and hold on the extracted wires
# repair_design is not run here, because a buffer that it adds drives a new
# net without parasitics. The hold margin covers the change that routing
# every net again brings, as in the partition.
# The repair needs the incremental global route (without it repair_timing
# crashed), but every net is routed again below, so a stop of its last step
# with GRT-0232 is only reported.
remove_fillers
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
# the detailed route will follow. Every net is routed again after it,
# because the incremental route stopped with GRT-0232 here.
estimate_parasitics -global_routing
repair_design -cap_margin 15 -slew_margin 15
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $build/9_eco_congestion_repair.rpt \
    -allow_congestion

# Fill the rows again and route
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
set_thread_count 8
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
detailed_route -output_drc $build/9_eco_drc.rpt -droute_end_iter 40 -verbose 1

# Repair the antennas that the detailed route left, and route again
check_antennas -report_file $build/9_eco_antenna_first.rpt
# Diodes only: a jumper climbs one layer, and above TopMetal1 the global
# router has no capacity, so each repair with jumpers stopped with GRT-0232
# and left the nets it had ripped up without a route (71 unrouted nets).
remove_fillers
set repaired [repair_antennas -diode_only -allow_congestion -iterations 3 -ratio_margin 10]
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
if {$repaired} {
    detailed_route -output_drc $build/9_eco_drc.rpt -droute_end_iter 40 -verbose 1
}
check_antennas -report_file $build/9_eco_antenna.rpt

write_db $build/9_eco.odb
puts "eco: wrote $build/9_eco.odb"
