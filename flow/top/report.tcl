# Placed top timing by mode

set platform $::env(PLATFORM_DIR)
set mode $::env(REPORT_MODE)
set_thread_count 3

# Read the placed top and the slow corner
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(PARTITION_LEF)
read_db $::env(PLACE_ODB)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(VIEWS_DIR)/ebc_partition_slow.lib
puts "report: $mode mode, slow corner, estimated wires"
read_sdc flow/top/ebc_top.$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Summarize setup and hold
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# List the worst endpoints and paths
report_checks -path_delay max -group_path_count 25 -format end
report_checks -path_delay max -group_path_count 6 -fields {slew cap fanout input_pin} -digits 3
report_checks -path_delay min -group_path_count 5 -format end
