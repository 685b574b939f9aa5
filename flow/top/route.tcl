# Top detailed route

source flow/top/load.tcl
read_db $build/7_grt.odb

# Route
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
detailed_route -output_drc $build/8_route_drc.rpt -droute_end_iter 40 -verbose 1

# Repair the antennas that the detailed route left, and route again
# The global route's repair sees only its own guides, so a few long nets
# break the rule once routed in detail.
check_antennas -report_file $build/8_route_antenna_first.rpt
# Diodes only: a jumper climbs one layer, and above TopMetal1 the global
# router has no capacity, so each repair with jumpers stopped with GRT-0232
# and left the nets it had ripped up without a route (71 unrouted nets).
remove_fillers
set repaired [repair_antennas -diode_only -allow_congestion -iterations 3 -ratio_margin 10]
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
if {$repaired} {
    detailed_route -output_drc $build/8_route_drc.rpt -droute_end_iter 40 -verbose 1
}
check_antennas -report_file $build/8_route_antenna.rpt

write_db $build/8_route.odb
write_def $build/8_route.def
puts "route: wrote $build/8_route.odb"
