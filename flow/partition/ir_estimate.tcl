# Partition IR drop estimate

source flow/partition/load.tcl
read_db $build/4_place.odb
read_partition_sdc flow/partition/ebc_partition.func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Estimate power without a workload
# Inputs toggle on a fifth of the cycles and the clock is ideal, so this is
# only a first look at the grid before the workload's activity exists.
set_power_activity -input -activity 0.2
report_power -corner slow

# Feed the grid at the TopMetal1 supply pins
set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -corner slow
analyze_power_grid -net VSS -corner slow
