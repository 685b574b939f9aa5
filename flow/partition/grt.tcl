# Partition global route

source flow/partition/load.tcl
read_db $build/6_cts.odb
set ::clock_tree_built 1
read_partition_sdc flow/partition/ebc_partition.func.sdc
source flow/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Route signals and clocks on Metal2 to Metal5
# Metal2 and Metal3 lose more of their tracks to the cells' pins and to the
# SRAMs' pin fields, so the global router leaves them more room.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Close Metal2 to Metal4 over the SRAMs to the global router
# The global router counts the SRAMs' upright Metal4 supply pins as free
# tracks, and guided a repair net straight across bank 3 there. The detailed
# router could only cross on Metal5, against its direction and through the
# macro grid's straps, and left 40 shorts to VDD and VSS. Obstructions away
# from the pin edges keep the guides off the SRAMs, and they are removed
# before the database is written, so that the detailed router and the checks
# see the SRAMs' own shapes only.
source flow/partition/sram_guard.tcl
set sram_obstructions [close_srams_to_global_route]
puts "grt: [llength $sram_obstructions] obstructions over the SRAMs for the global router"

# Route
global_route -congestion_iterations 50 -congestion_report_file $build/7_grt_congestion.rpt \
    -allow_congestion -verbose

# Repair timing on the routed wires
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $build/7_grt_congestion_repair.rpt -allow_congestion

# Repair antennas
repair_antennas -iterations 5 -ratio_margin 10
check_antennas

# Fill the rows before detailed routing
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Report
estimate_parasitics -global_routing
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 3 > $build/7_grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $build/7_grt_hold.rpt
report_design_area

# Take the global router's obstructions off
open_srams $sram_obstructions

write_db $build/7_grt.odb
puts "grt: wrote $build/7_grt.odb"
