# Partition timing, memory BIST mode

# BIST runs on core_clk through the same ports and registers as functional
# operation, and the SRAMs' BIST pins are timed in both modes.
source flow/partition/ebc_partition.func.sdc
