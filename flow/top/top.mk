# Top-level flow stages

TOP_BUILD := build/top_flow
TOP_ORFS := $(TOP_BUILD)/orfs/results/ihp-sg13g2/ebc_top/base
TOP_VIEWS := $(TOP_BUILD)/views
TOP_PARTITION_ODB ?= build/part_flow/4_place.odb
TOP_PARTITION_SDC := flow/partition/ebc_partition.func.sdc
TOP_THREADS := 3

# The spine holds the top's cells and the buses between the partitions
TOP_SPINE_HEIGHT ?= 180

TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_ENV := PLATFORM_DIR=$(TOP_PLATFORM) \
           TECH_LEF=$(TOP_PLATFORM)/lef/sg13g2_tech.lef \
           SC_LEF=$(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
           PARTITION_LEF=$(TOP_VIEWS)/ebc_partition.lef \
           VIEWS_DIR=$(TOP_VIEWS) \
           TOP_NETLIST=$(TOP_BUILD)/1_synth.v \
           FLOORPLAN_ODB=$(TOP_BUILD)/2_floorplan.odb \
           PDN_ODB=$(TOP_BUILD)/3_pdn.odb \
           PLACE_ODB=$(TOP_BUILD)/4_place.odb \
           FLOW_SDC=flow/top/ebc_top.flow.sdc \
           SPINE_HEIGHT=$(TOP_SPINE_HEIGHT) \
           TMPDIR=/tmp
TOP_OPENROAD := openroad -no_init -exit -threads $(TOP_THREADS)

.PHONY: top-synth top-views top-floorplan top-pdn top-place top-report top-picture top-early

top-synth: $(TOP_BUILD)/1_synth.v
top-views: $(TOP_VIEWS)/ebc_partition_slow.lib
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/4_place.odb

# Synthesize the top with the partition as a black box
$(TOP_BUILD)/1_synth.v: $(wildcard rtl/*.v rtl/*.vh) flow/top/config.mk flow/top/ebc_top.func.sdc
	mkdir -p $(TOP_BUILD)/logs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	    WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs NUM_CORES=$(TOP_THREADS) \
	    $(CURDIR)/$(TOP_ORFS)/1_2_yosys.v > $(TOP_BUILD)/logs/1_synth.log 2>&1
	cp $(TOP_ORFS)/1_2_yosys.v $@
	@grep -A3 "Chip area" $(TOP_BUILD)/orfs/reports/ihp-sg13g2/ebc_top/base/synth_stat.txt

# Write the partition's views from its placed database, one session a corner
$(TOP_VIEWS)/ebc_partition_slow.lib: $(TOP_PARTITION_ODB) $(TOP_PARTITION_SDC) flow/top/views.tcl
	mkdir -p $(TOP_BUILD)/logs
	for corner in slow typ fast; do \
	    $(TOP_ENV) PARTITION_ODB=$(TOP_PARTITION_ODB) PARTITION_SDC=$(TOP_PARTITION_SDC) VIEW_CORNER=$$corner \
	    $(TOP_OPENROAD) flow/top/views.tcl > $(TOP_BUILD)/logs/views_$$corner.log 2>&1 || exit 1; \
	    tail -1 $(TOP_BUILD)/logs/views_$$corner.log; \
	done

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_VIEWS)/ebc_partition_slow.lib flow/top/floorplan.tcl
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/floorplan.tcl > $(TOP_BUILD)/logs/2_floorplan.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/2_floorplan.log; exit 1)
	@grep "^floorplan:" $(TOP_BUILD)/logs/2_floorplan.log

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb flow/top/pdn.tcl
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/pdn.tcl > $(TOP_BUILD)/logs/3_pdn.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/3_pdn.log; exit 1)
	@grep "^pdn:\|PSM-0040\|PDN-" $(TOP_BUILD)/logs/3_pdn.log

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/3_pdn.odb flow/top/place.tcl flow/top/ebc_top.flow.sdc flow/top/ebc_top.common.sdc flow/top/ebc_top.scan.sdc
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/place.tcl > $(TOP_BUILD)/logs/4_place.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/4_place.log; exit 1)
	@grep "^worst slack\|^tns" $(TOP_BUILD)/logs/4_place.log | tail -2

# Time the placed top in each sign-off mode
top-report: $(TOP_BUILD)/4_place.odb flow/top/report.tcl
	for mode in func bist shift; do \
	    $(TOP_ENV) REPORT_MODE=$$mode $(TOP_OPENROAD) flow/top/report.tcl > $(TOP_BUILD)/logs/4_place_$$mode.rpt 2>&1 || exit 1; \
	    echo "$$mode: `grep '^worst slack max\|^tns max' $(TOP_BUILD)/logs/4_place_$$mode.rpt | tr '\n' ' '`"; \
	done

# Draw the placed top
top-picture: $(TOP_BUILD)/4_place.odb flow/top/picture.py
	PLATFORM_DIR=$(TOP_PLATFORM) PARTITION_LEF=$(CURDIR)/$(TOP_VIEWS)/ebc_partition.lef \
	    $(PYTHON_EXE) flow/top/picture.py $(TOP_BUILD)/4_place.def $(TOP_BUILD)/ebc_top_place.png

# Hold the placed top's constraints to the limits in every mode
top-early: $(TOP_BUILD)/4_place.odb
	signoff run signoff/ebc_top.toml --early $(TOP_BUILD)/4_place.odb --out $(TOP_BUILD)/early -D views=$(TOP_VIEWS)
