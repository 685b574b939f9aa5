# Top-level synthesis settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PROJECT_DIR

export DESIGN_NAME = ebc_top
export DESIGN_NICKNAME = ebc_top
export PLATFORM = ihp-sg13g2

# Sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SDC_FILE = $(PROJECT_DIR)/flow/top/ebc_top.func.sdc

# Keep the partition a black box. Its RTL is still read so that the
# hierarchy check sees every module, and the SRAM is known from its view.
export SYNTH_BLACKBOXES = ebc_partition
export LIB_FILES = $(SLOW_LIB_FILES) \
                   $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Map at the slow corner. ABC's area script maps for delay, and gives faster
# logic on this kit than its speed script.
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0
