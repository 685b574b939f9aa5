# Partition congestion estimate

source flow/partition/load.tcl
read_db $build/4_place.odb

# Route globally with the adjustments that routed well on this kit
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $build/4_place_congestion.rpt -allow_congestion -verbose
puts "congestion: wrote $build/4_place_congestion.rpt"
