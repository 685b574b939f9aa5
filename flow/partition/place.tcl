# Partition placement

source flow/partition/load.tcl
read_db $build/3_pdn.odb
read_partition_sdc flow/partition/ebc_partition.func.sdc
source flow/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5

# Spread the cells
global_placement -density 0.60 -timing_driven -routability_driven -skip_io

# Build the reset stage's tree on the placed clears
source flow/partition/reset_tree.tcl
build_reset_tree

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs

# Drive each output from an sg13g2_buf_4
# Every output runs into a wire along the top's spine. The default buffer
# (sg13g2_buf_1) took 0.67 ns to drive rd_valid's 88 fF at the top.
buffer_ports -outputs -buffer_cell sg13g2_buf_4
repair_design

# Repair setup on the placed wires
repair_timing -setup -skip_last_gasp -repair_tns 100

# Legalize
detailed_placement
check_placement -verbose

# Report setup and hold over both corners
estimate_parasitics -placement
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $build/4_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $build/4_place_hold.rpt
report_design_area

source flow/partition/checks.tcl

write_def $build/4_place.def
write_db $build/4_place.odb
puts "place: wrote $build/4_place.odb"
