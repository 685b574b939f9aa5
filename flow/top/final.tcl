# Top final database and reports

source flow/top/load.tcl
source flow/top/phases.tcl
read_db $build/9_trim.odb
set ::clock_tree_built 1
read_top_sdc $::env(FLOW_SDC)

# Write the routed database, DEF and netlist
# These are written ahead of extraction, which drops the router's patches.
global_connect
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

# Report setup and hold on the extracted wires
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 3 > $build/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 3 > $build/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup -corner slow -digits 3
report_clock_skew -hold -corner fast -digits 3
report_insertion "final" [partition_tree_delay $views/ebc_partition_slow.lib]
report_design_area
puts "final: wrote $build/6_final.odb"
