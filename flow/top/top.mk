# Top-level flow stages

TOP_BUILD := build/top_flow
TOP_ORFS := $(TOP_BUILD)/orfs/results/ihp-sg13g2/ebc_top/base
TOP_VIEWS := $(TOP_BUILD)/views
TOP_HANDOFF := $(TOP_BUILD)/handoff
TOP_PARTITION_SDC := flow/partition/ebc_partition.func.sdc
TOP_THREADS := 6

# The views come from the routed partition, and from its placed database
# until that exists. Another stage can be named on the command line. The path
# is made absolute, so that reading it never runs the partition's own stages.
TOP_PARTITION_ODB ?= $(firstword $(wildcard build/part_flow/6_final.odb) build/part_flow/4_place.odb)
TOP_PARTITION_DB = $(abspath $(TOP_PARTITION_ODB))
TOP_PARTITION_GDS ?= build/part_flow/6_final.gds

# The spine holds the top's cells and the buses between the partitions
TOP_SPINE_HEIGHT ?= 240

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
           TOP_BUILD=$(TOP_BUILD) \
           TOP_THREADS=$(TOP_THREADS) \
           TMPDIR=/tmp
TOP_OPENROAD := openroad -no_init -exit -threads $(TOP_THREADS)

# Each stage keeps a digest of what it reads, and reruns only when the
# contents change, whatever the files' dates. A stage's digest takes in the
# digest of the stage before it.
define top_digest
	@mkdir -p $(@D)
	@cat $(1) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

TOP_SDC := flow/top/ebc_top.flow.sdc flow/top/ebc_top.common.sdc
TOP_LOAD := flow/top/load.tcl flow/top/phases.tcl flow/rc.tcl $(TOP_SDC)

.PHONY: top-force
top-force:

$(TOP_BUILD)/1_synth.digest: top-force
	$(call top_digest,$(sort $(wildcard rtl/*.v rtl/*.vh)) flow/top/config.mk flow/top/ebc_top.func.sdc)

$(TOP_BUILD)/views.digest: top-force
	$(call top_digest,$(TOP_PARTITION_DB) $(wildcard $(basename $(TOP_PARTITION_DB)).*.spef) $(TOP_PARTITION_SDC) flow/top/views.tcl flow/model_derate.tcl)

$(TOP_BUILD)/2_floorplan.digest: top-force $(TOP_BUILD)/1_synth.v $(TOP_VIEWS)/ebc_partition_slow.lib
	$(call top_digest,$(TOP_BUILD)/1_synth.digest $(TOP_BUILD)/views.digest flow/top/floorplan.tcl flow/top/phases.tcl)

$(TOP_BUILD)/3_pdn.digest: top-force $(TOP_BUILD)/2_floorplan.odb
	$(call top_digest,$(TOP_BUILD)/2_floorplan.digest flow/top/pdn.tcl)

$(TOP_BUILD)/4_place.digest: top-force $(TOP_BUILD)/3_pdn.odb
	$(call top_digest,$(TOP_BUILD)/3_pdn.digest flow/top/place.tcl flow/top/reset_tree.tcl $(TOP_SDC) flow/top/ebc_top.scan.sdc)

$(TOP_BUILD)/5_scan.digest: top-force $(TOP_BUILD)/4_place.odb
	$(call top_digest,$(TOP_BUILD)/4_place.digest flow/top/scan.tcl $(TOP_LOAD))

$(TOP_BUILD)/6_cts.digest: top-force $(TOP_BUILD)/5_scan.odb
	$(call top_digest,$(TOP_BUILD)/5_scan.digest flow/top/cts.tcl $(TOP_LOAD))

$(TOP_BUILD)/6_shift.digest: top-force $(TOP_BUILD)/6_cts.odb
	$(call top_digest,$(TOP_BUILD)/6_cts.digest flow/top/shift_repair.tcl $(TOP_LOAD) flow/top/ebc_top.shift.sdc flow/top/ebc_top.scan.sdc)

$(TOP_BUILD)/7_grt.digest: top-force $(TOP_BUILD)/6_shift.odb
	$(call top_digest,$(TOP_BUILD)/6_shift.digest flow/top/grt.tcl $(TOP_LOAD))

$(TOP_BUILD)/8_route.digest: top-force $(TOP_BUILD)/7_grt.odb
	$(call top_digest,$(TOP_BUILD)/7_grt.digest flow/top/route.tcl $(TOP_LOAD))

$(TOP_BUILD)/9_eco.digest: top-force $(TOP_BUILD)/8_route.odb
	$(call top_digest,$(TOP_BUILD)/8_route.digest flow/top/eco.tcl flow/partition/extract.tcl $(TOP_LOAD))

$(TOP_BUILD)/9_extract.digest: top-force $(TOP_BUILD)/9_eco.odb
	$(call top_digest,$(TOP_BUILD)/9_eco.digest flow/top/eco_extract.tcl flow/partition/extract.tcl $(TOP_LOAD))

$(TOP_BUILD)/9_size.digest: top-force $(TOP_BUILD)/9_eco.slow.spef
	$(call top_digest,$(TOP_BUILD)/9_extract.digest flow/top/eco_size.tcl $(TOP_LOAD))

$(TOP_BUILD)/9_trim_extract.digest: top-force $(TOP_BUILD)/9_size.odb
	$(call top_digest,$(TOP_BUILD)/9_size.digest flow/top/trim_extract.tcl flow/partition/extract.tcl $(TOP_LOAD))

$(TOP_BUILD)/9_trim.digest: top-force $(TOP_BUILD)/9_size.slow.spef
	$(call top_digest,$(TOP_BUILD)/9_trim_extract.digest flow/top/eco_clock.tcl $(TOP_LOAD))

$(TOP_BUILD)/6_final.digest: top-force $(TOP_BUILD)/9_trim.odb
	$(call top_digest,$(TOP_BUILD)/9_trim.digest flow/top/final.tcl $(TOP_LOAD))

$(TOP_BUILD)/gds.digest: top-force $(TOP_BUILD)/6_final.odb
	$(call top_digest,$(TOP_BUILD)/6_final.digest $(TOP_PARTITION_GDS) $(TOP_VIEWS)/ebc_partition.lef)

$(TOP_BUILD)/handoff.digest: top-force $(TOP_BUILD)/6_final.odb
	$(call top_digest,$(TOP_BUILD)/6_final.digest flow/top/handoff.tcl $(sort $(wildcard flow/top/ebc_top.*.sdc)))

.PHONY: top-synth top-views top-views-restore top-floorplan top-pdn top-place top-scan top-cts top-shift top-grt top-route top-eco top-size top-trim top-final top-gds top-handoff top-report top-picture top-early

top-synth: $(TOP_BUILD)/1_synth.v
top-views: $(TOP_VIEWS)/ebc_partition_slow.lib
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/4_place.odb
top-scan: $(TOP_BUILD)/5_scan.odb
top-cts: $(TOP_BUILD)/6_cts.odb
top-shift: $(TOP_BUILD)/6_shift.odb
top-grt: $(TOP_BUILD)/7_grt.odb
top-route: $(TOP_BUILD)/8_route.odb
top-eco: $(TOP_BUILD)/9_eco.odb
top-size: $(TOP_BUILD)/9_size.odb
top-trim: $(TOP_BUILD)/9_trim.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds
top-handoff: $(TOP_HANDOFF)/ebc_top_fast.lib

# Synthesize the top with the partition as a black box
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.digest
	rm -rf $(TOP_BUILD)/orfs
	mkdir -p $(TOP_BUILD)/logs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	    WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs NUM_CORES=$(TOP_THREADS) \
	    $(CURDIR)/$(TOP_ORFS)/1_2_yosys.v > $(TOP_BUILD)/logs/1_synth.log 2>&1
	cp $(TOP_ORFS)/1_2_yosys.v $@
	@grep -A3 "Chip area" $(TOP_BUILD)/orfs/reports/ihp-sg13g2/ebc_top/base/synth_stat.txt

# Take the partition's views from a release package
# The views are written with the routed partition's own extraction, which the
# package does not store, so a build restored from the package takes its
# views as they are. The digest is written first, so that the views count as
# current.
TOP_VIEWS_FROM ?= release/ebc_partition/$(PART_RELEASE)
top-views-restore:
	rm -f $(TOP_BUILD)/views.digest
	$(MAKE) --no-print-directory $(TOP_BUILD)/views.digest
	mkdir -p $(TOP_VIEWS)
	for view in ebc_partition.lef ebc_partition_slow.lib ebc_partition_typ.lib ebc_partition_fast.lib; do \
	    cp $(TOP_VIEWS_FROM)/$$view $(TOP_VIEWS)/$$view || exit 1; \
	done
	$(MAKE) --no-print-directory top-views
	for view in ebc_partition.lef ebc_partition_slow.lib ebc_partition_typ.lib ebc_partition_fast.lib; do \
	    cmp $(TOP_VIEWS_FROM)/$$view $(TOP_VIEWS)/$$view || { echo "top-views-restore: $$view written again"; exit 1; }; \
	done
	@echo "top-views-restore: views from $(TOP_VIEWS_FROM)"

# Write the partition's views from its placed database, one session a corner
$(TOP_VIEWS)/ebc_partition_slow.lib: $(TOP_BUILD)/views.digest
	mkdir -p $(TOP_BUILD)/logs
	for corner in slow typ fast; do \
	    $(TOP_ENV) PARTITION_ODB=$(TOP_PARTITION_DB) PARTITION_SDC=$(TOP_PARTITION_SDC) VIEW_CORNER=$$corner \
	    $(TOP_OPENROAD) flow/top/views.tcl > $(TOP_BUILD)/logs/views_$$corner.log 2>&1 || exit 1; \
	    tail -1 $(TOP_BUILD)/logs/views_$$corner.log; \
	done

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.digest
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/floorplan.tcl > $(TOP_BUILD)/logs/2_floorplan.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/2_floorplan.log; exit 1)
	@grep "^floorplan:" $(TOP_BUILD)/logs/2_floorplan.log

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/3_pdn.digest
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/pdn.tcl > $(TOP_BUILD)/logs/3_pdn.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/3_pdn.log; exit 1)
	@grep "^pdn:\|PSM-0040\|PDN-" $(TOP_BUILD)/logs/3_pdn.log

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/4_place.digest
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/place.tcl > $(TOP_BUILD)/logs/4_place.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/4_place.log; exit 1)
	@grep "^worst slack\|^tns" $(TOP_BUILD)/logs/4_place.log | tail -2

# Run a stage after placement with its log, and stop on its failure
define top_stage
	@echo "== $(1) started $$(date +%T)"
	@start=$$(date +%s); \
	$(TOP_ENV) $(3) $(TOP_OPENROAD) flow/top/$(2) > $(TOP_BUILD)/logs/$(1).log 2>&1; status=$$?; \
	echo "== $(1) ended with status $$status after $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] || tail -20 $(TOP_BUILD)/logs/$(1).log; \
	exit $$status
endef

# Stitch the top's eight chains by placement
$(TOP_BUILD)/5_scan.odb: $(TOP_BUILD)/5_scan.digest
	rm -f $@
	$(call top_stage,5_scan,scan.tcl)
	@grep "^scan:" $(TOP_BUILD)/logs/5_scan.log

# Build the clock tree and repair setup and hold
$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/6_cts.digest
	rm -f $@
	$(call top_stage,6_cts,cts.tcl)
	@grep "^cts:" $(TOP_BUILD)/logs/6_cts.log

# Repair setup and hold under the shift mode's constraints
$(TOP_BUILD)/6_shift.odb: $(TOP_BUILD)/6_shift.digest
	rm -f $@ $(TOP_BUILD)/6_shift_setup.odb
	$(call top_stage,6_shift_setup,shift_repair.tcl,SHIFT_CORNER=slow)
	$(call top_stage,6_shift_hold,shift_repair.tcl,SHIFT_CORNER=fast)
	@grep -h "^shift:" $(TOP_BUILD)/logs/6_shift_setup.log $(TOP_BUILD)/logs/6_shift_hold.log

# Protect the partitions' pins, route globally, repair and fill
$(TOP_BUILD)/7_grt.odb: $(TOP_BUILD)/7_grt.digest
	rm -f $@
	$(call top_stage,7_grt,grt.tcl)
	@grep "^grt:" $(TOP_BUILD)/logs/7_grt.log

# Route in detail
$(TOP_BUILD)/8_route.odb: $(TOP_BUILD)/8_route.digest
	rm -f $@
	$(call top_stage,8_route,route.tcl)
	@grep "^route:" $(TOP_BUILD)/logs/8_route.log

# Repair setup and hold on the extracted wires and route again
$(TOP_BUILD)/9_eco.odb: $(TOP_BUILD)/9_eco.digest
	rm -f $@
	$(call top_stage,9_eco,eco.tcl)
	@grep "^eco:" $(TOP_BUILD)/logs/9_eco.log

# Extract the repaired wires in a session of their own, then size on them
$(TOP_BUILD)/9_eco.slow.spef: $(TOP_BUILD)/9_extract.digest
	rm -f $@
	$(call top_stage,9_extract,eco_extract.tcl)

$(TOP_BUILD)/9_size.odb: $(TOP_BUILD)/9_size.digest
	rm -f $@
	$(call top_stage,9_size,eco_size.tcl)
	@grep "^eco_size:\|^worst\|^tns" $(TOP_BUILD)/logs/9_size.log

# Extract the sized wires in a session of their own, then trim the
# partitions' clock branches on them
$(TOP_BUILD)/9_size.slow.spef: $(TOP_BUILD)/9_trim_extract.digest
	rm -f $@
	$(call top_stage,9_trim_extract,trim_extract.tcl)

$(TOP_BUILD)/9_trim.odb: $(TOP_BUILD)/9_trim.digest
	rm -f $@
	$(call top_stage,9_trim,eco_clock.tcl)
	@grep "^eco_clock:" $(TOP_BUILD)/logs/9_trim.log

# Write the routed database, DEF and netlist, and extract
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_final.digest
	rm -f $@
	$(call top_stage,6_final,final.tcl)
	@grep "^final:" $(TOP_BUILD)/logs/6_final.log

# Stream the routed top with the kit's cells and the partition's GDS
# The technology file's LEF paths count from the DEF's folder, so it is
# written beside the DEF. A missing partition GDS stops the stage.
TOP_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/gds.digest
	rm -f $@
	test -s $(TOP_PARTITION_GDS)
	cp $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_BUILD)/klayout_tech.lef
	cp $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(TOP_BUILD)/klayout_stdcell.lef
	cp $(TOP_VIEWS)/ebc_partition.lef $(TOP_BUILD)/klayout_partition.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/sg13g2.lyt \
	    --output $(TOP_BUILD)/klayout.lyt \
	    --lef-files $(TOP_BUILD)/klayout_tech.lef $(TOP_BUILD)/klayout_stdcell.lef $(TOP_BUILD)/klayout_partition.lef \
	    --reference-dir $(TOP_BUILD) --map-files $(TOP_PLATFORM)/sg13g2.map
	@echo "== 6_gds started $$(date +%T)"
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	    klayout -zz -rd design_name=ebc_top -rd in_def=$(TOP_BUILD)/6_final.def \
	    -rd in_files="$(TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(TOP_PARTITION_GDS)" \
	    -rd seal_file= -rd layer_map= -rd out_file=$(TOP_BUILD)/6_final.tmp.gds \
	    -rd tech_file=$(TOP_BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/6_gds.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/6_gds.log; exit 1; }
	mv $(TOP_BUILD)/6_final.tmp.gds $@
	@grep -i "error\|missing\|warn" $(TOP_BUILD)/logs/6_gds.log | head -20 || true
	@echo "== 6_gds wrote $@"

# Write the top's hand-off views, one session a corner
$(TOP_HANDOFF)/ebc_top_fast.lib: $(TOP_BUILD)/handoff.digest
	mkdir -p $(TOP_HANDOFF)
	for corner in slow typ fast; do \
	    $(TOP_ENV) VIEW_CORNER=$$corner $(TOP_OPENROAD) flow/top/handoff.tcl > $(TOP_BUILD)/logs/handoff_$$corner.log 2>&1 \
	        || { tail -20 $(TOP_BUILD)/logs/handoff_$$corner.log; exit 1; }; \
	    tail -1 $(TOP_BUILD)/logs/handoff_$$corner.log; \
	done

# Time a stage of the top in each sign-off mode, one corner a session
TOP_REPORT_STAGE ?= 4_place
top-report: $(TOP_BUILD)/$(TOP_REPORT_STAGE).odb flow/top/report.tcl
	for mode in func bist shift; do \
	    for corner in slow fast; do \
	        report=$(TOP_BUILD)/logs/$(TOP_REPORT_STAGE)_$${mode}_$$corner.rpt; \
	        $(TOP_ENV) REPORT_ODB=$(TOP_BUILD)/$(TOP_REPORT_STAGE).odb REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	            $(TOP_OPENROAD) flow/top/report.tcl > $$report 2>&1 || { tail -20 $$report; exit 1; }; \
	        echo "$$mode $$corner: `grep '^worst slack\|^tns' $$report | tr '\n' ' '`"; \
	    done; \
	done

# Draw the routed top
top-picture: $(TOP_BUILD)/6_final.odb flow/top/picture.py
	PLATFORM_DIR=$(TOP_PLATFORM) PARTITION_LEF=$(CURDIR)/$(TOP_VIEWS)/ebc_partition.lef \
	    $(PYTHON_EXE) flow/top/picture.py $(TOP_BUILD)/6_final.def $(TOP_BUILD)/ebc_top_route.png

# Hold the placed top's constraints to the limits in every mode
top-early: $(TOP_BUILD)/4_place.odb
	signoff run signoff/ebc_top.toml --early $(TOP_BUILD)/4_place.odb --out $(TOP_BUILD)/early -D views=$(TOP_VIEWS)
