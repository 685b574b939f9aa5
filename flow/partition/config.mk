# Partition synthesis settings

export DESIGN_NAME     = ebc_partition
export DESIGN_NICKNAME = ebc_partition
export PLATFORM        = ihp-sg13g2

export VERILOG_FILES ?= rtl/ebc_partition.v \
                        $(filter-out rtl/ebc_partition.v,$(sort $(wildcard rtl/ebc_part_*.v))) \
                        rtl/ebc_sram_512x64.v
export VERILOG_INCLUDE_DIRS = rtl
export SDC_FILE = flow/partition/ebc_partition.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8680

# Keep the units apart so that the placement scripts can find them by path
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Hash and bank memories
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS  = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_GDS       = $(PLATFORM_DIR)/gds/$(SRAM).gds
export CORNERS = slow fast

# Pad cells would otherwise serve ABC as buffers
export DONT_USE_CELLS += sg13g2_IOPad*

export MAX_ROUTING_LAYER = Metal5
export NUM_CORES = 5
