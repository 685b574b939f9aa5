# Partition flow through placement

PART_FLOW     := flow/partition
PART_BUILD    := build/part_flow
PART_ORFS     := $(PART_BUILD)/orfs
PART_OPENROAD := openroad -no_init -exit -threads 5
PART_ROUTE_THREADS ?= 6
PART_RTL       = rtl/ebc_defines.vh rtl/ebc_partition.v rtl/ebc_sram_512x64.v \
                 $(sort $(wildcard rtl/ebc_part_*.v))
PART_SDC       = $(wildcard $(PART_FLOW)/*.sdc)

.PHONY: part-synth part-floorplan part-pdn part-place part-scan part-cts part-grt part-route part-eco part-fix part-final part-gds part-views part-early part-check part-faults part-picture part-congestion part-ir part-clean

part-synth: $(PART_BUILD)/1_synth.v
part-floorplan: $(PART_BUILD)/2_floorplan.odb
part-pdn: $(PART_BUILD)/3_pdn.odb
part-place: $(PART_BUILD)/4_place.odb
part-scan: $(PART_BUILD)/5_scan.odb
part-cts: $(PART_BUILD)/6_cts.odb
part-grt: $(PART_BUILD)/7_grt.odb
part-route: $(PART_BUILD)/8_route.odb
part-eco: $(PART_BUILD)/9_eco.odb
part-fix: $(PART_BUILD)/9_fix.odb
part-final: $(PART_BUILD)/6_final.odb
part-gds: $(PART_BUILD)/6_final.gds
part-views: $(PART_BUILD)/views/ebc_partition_fast.lib

# Each stage keeps a digest of what it reads, and reruns only when the
# contents change, whatever the files' dates.
define part_digest
	@mkdir -p $(@D)
	@cat $(1) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Run a stage with its log, and keep its exit status past tee
define part_stage
	@mkdir -p $(PART_BUILD)/logs
	@echo "== $(1) started $$(date +%T)"
	@start=$$(date +%s); \
	( $(2); echo $$? > $(PART_BUILD)/logs/$(1).status ) 2>&1 | tee $(PART_BUILD)/logs/$(1).log; \
	status=$$(cat $(PART_BUILD)/logs/$(1).status); \
	echo "== $(1) ended with status $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

.PHONY: part-force
part-force:

$(PART_BUILD)/1_synth.digest: part-force
	$(call part_digest,$(PART_RTL) $(PART_FLOW)/config.mk $(PART_FLOW)/ebc_partition.func.sdc)

$(PART_BUILD)/2_floorplan.digest: part-force $(PART_BUILD)/1_synth.v
	$(call part_digest,$(PART_BUILD)/1_synth.v $(PART_FLOW)/load.tcl $(PART_FLOW)/floorplan.tcl $(PART_FLOW)/ebc_partition.func.sdc)

$(PART_BUILD)/3_pdn.digest: part-force $(PART_BUILD)/2_floorplan.odb
	$(call part_digest,$(PART_BUILD)/2_floorplan.digest $(PART_FLOW)/load.tcl $(PART_FLOW)/pdn.tcl)

$(PART_BUILD)/4_place.digest: part-force $(PART_BUILD)/3_pdn.odb
	$(call part_digest,$(PART_BUILD)/3_pdn.digest $(PART_FLOW)/load.tcl flow/rc.tcl $(PART_FLOW)/place.tcl $(PART_FLOW)/reset_tree.tcl $(PART_FLOW)/checks.tcl $(PART_SDC))

$(PART_BUILD)/5_scan.digest: part-force $(PART_BUILD)/4_place.odb
	$(call part_digest,$(PART_BUILD)/4_place.digest $(PART_FLOW)/load.tcl flow/rc.tcl $(PART_FLOW)/scan.tcl)

$(PART_BUILD)/6_cts.digest: part-force $(PART_BUILD)/5_scan.odb
	$(call part_digest,$(PART_BUILD)/5_scan.digest $(PART_FLOW)/load.tcl flow/rc.tcl $(PART_FLOW)/cts.tcl)

$(PART_BUILD)/7_grt.digest: part-force $(PART_BUILD)/6_cts.odb
	$(call part_digest,$(PART_BUILD)/6_cts.digest $(PART_FLOW)/load.tcl flow/rc.tcl $(PART_FLOW)/grt.tcl $(PART_FLOW)/sram_guard.tcl)

$(PART_BUILD)/8_route.digest: part-force $(PART_BUILD)/7_grt.odb
	$(call part_digest,$(PART_BUILD)/7_grt.digest $(PART_FLOW)/load.tcl $(PART_FLOW)/route.tcl)

$(PART_BUILD)/8_extract.digest: part-force $(PART_BUILD)/8_route.odb
	$(call part_digest,$(PART_BUILD)/8_route.digest $(PART_FLOW)/load.tcl $(PART_FLOW)/extract.tcl $(PART_FLOW)/eco_extract.tcl)

$(PART_BUILD)/9_eco.digest: part-force $(PART_BUILD)/8_route.slow.spef
	$(call part_digest,$(PART_BUILD)/8_extract.digest $(PART_FLOW)/load.tcl flow/rc.tcl $(PART_FLOW)/eco.tcl $(PART_FLOW)/sram_guard.tcl $(PART_FLOW)/eco_guard.tcl)

$(PART_BUILD)/9_extract.digest: part-force $(PART_BUILD)/9_eco.odb
	$(call part_digest,$(PART_BUILD)/9_eco.digest $(PART_FLOW)/load.tcl $(PART_FLOW)/extract.tcl $(PART_FLOW)/eco_extract.tcl)

$(PART_BUILD)/9_fix.digest: part-force $(PART_BUILD)/9_eco.slow.spef
	$(call part_digest,$(PART_BUILD)/9_extract.digest $(PART_FLOW)/load.tcl flow/rc.tcl $(PART_FLOW)/eco_fix.tcl $(PART_FLOW)/sram_guard.tcl $(PART_FLOW)/eco_guard.tcl)

$(PART_BUILD)/6_final.digest: part-force $(PART_BUILD)/9_fix.odb
	$(call part_digest,$(PART_BUILD)/9_fix.digest $(PART_FLOW)/load.tcl $(PART_FLOW)/extract.tcl $(PART_FLOW)/final.tcl)

$(PART_BUILD)/gds.digest: part-force $(PART_BUILD)/6_final.odb
	$(call part_digest,$(PART_BUILD)/6_final.digest)

$(PART_BUILD)/views.digest: part-force $(PART_BUILD)/6_final.odb
	$(call part_digest,$(PART_BUILD)/6_final.digest $(PART_FLOW)/views.tcl $(PART_FLOW)/ebc_partition.func.sdc)

# Synthesize with ORFS, away from any variables of the calling make
$(PART_BUILD)/1_synth.v: $(PART_BUILD)/1_synth.digest
	rm -rf $(PART_ORFS)
	$(call part_stage,1_synth,env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS TMPDIR=/tmp make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PART_FLOW)/config.mk WORK_HOME=$(PART_ORFS) synth)
	cp $(PART_ORFS)/results/ihp-sg13g2/ebc_partition/base/1_2_yosys.v $@

$(PART_BUILD)/2_floorplan.odb: $(PART_BUILD)/2_floorplan.digest
	$(call part_stage,2_floorplan,$(PART_OPENROAD) $(PART_FLOW)/floorplan.tcl)

$(PART_BUILD)/3_pdn.odb: $(PART_BUILD)/3_pdn.digest
	$(call part_stage,3_pdn,$(PART_OPENROAD) $(PART_FLOW)/pdn.tcl)

$(PART_BUILD)/4_place.odb: $(PART_BUILD)/4_place.digest
	rm -f $@
	$(call part_stage,4_place,$(PART_OPENROAD) $(PART_FLOW)/place.tcl)

$(PART_BUILD)/5_scan.odb: $(PART_BUILD)/5_scan.digest
	rm -f $@
	$(call part_stage,5_scan,$(PART_OPENROAD) $(PART_FLOW)/scan.tcl)

$(PART_BUILD)/6_cts.odb: $(PART_BUILD)/6_cts.digest
	rm -f $@
	$(call part_stage,6_cts,$(PART_OPENROAD) $(PART_FLOW)/cts.tcl)

$(PART_BUILD)/7_grt.odb: $(PART_BUILD)/7_grt.digest
	rm -f $@
	$(call part_stage,7_grt,$(PART_OPENROAD) $(PART_FLOW)/grt.tcl)

$(PART_BUILD)/8_route.odb: $(PART_BUILD)/8_route.digest
	rm -f $@
	$(call part_stage,8_route,openroad -no_init -exit -threads $(PART_ROUTE_THREADS) $(PART_FLOW)/route.tcl)

# Extract the routed wires in a session of their own, for the repair stage
$(PART_BUILD)/8_route.slow.spef: $(PART_BUILD)/8_extract.digest
	rm -f $@
	$(call part_stage,8_extract,$(PART_OPENROAD) $(PART_FLOW)/eco_extract.tcl)

$(PART_BUILD)/9_eco.odb: $(PART_BUILD)/9_eco.digest
	rm -f $@
	$(call part_stage,9_eco,openroad -no_init -exit -threads $(PART_ROUTE_THREADS) $(PART_FLOW)/eco.tcl)

# Extract the repair stage's wires, and repair what its own route left
$(PART_BUILD)/9_eco.slow.spef: $(PART_BUILD)/9_extract.digest
	rm -f $@
	$(call part_stage,9_extract,EXTRACT_STAGE=9_eco $(PART_OPENROAD) $(PART_FLOW)/eco_extract.tcl)

$(PART_BUILD)/9_fix.odb: $(PART_BUILD)/9_fix.digest
	rm -f $@
	$(call part_stage,9_fix,openroad -no_init -exit -threads $(PART_ROUTE_THREADS) $(PART_FLOW)/eco_fix.tcl)

$(PART_BUILD)/6_final.odb: $(PART_BUILD)/6_final.digest
	rm -f $@
	$(call part_stage,6_final,$(PART_OPENROAD) $(PART_FLOW)/final.tcl)

# Stream the routed partition with the kit's cells and SRAM
# The technology file's LEF paths count from the DEF's folder, so it is
# written beside the DEF.
PART_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
PART_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
$(PART_BUILD)/6_final.gds: $(PART_BUILD)/gds.digest
	rm -f $@
	cp $(PART_PLATFORM)/lef/sg13g2_tech.lef $(PART_BUILD)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PART_PLATFORM)/sg13g2.lyt \
	    --output $(PART_BUILD)/klayout.lyt --lef-files $(PART_BUILD)/klayout_tech.lef \
	    $(PART_PLATFORM)/lef/sg13g2_stdcell.lef $(PART_PLATFORM)/lef/$(PART_SRAM).lef \
	    --reference-dir $(PART_BUILD) --map-files $(PART_PLATFORM)/sg13g2.map
	$(call part_stage,6_gds,GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	    klayout -zz -rd design_name=ebc_partition -rd in_def=$(PART_BUILD)/6_final.def \
	    -rd in_files="$(PART_PLATFORM)/gds/sg13g2_stdcell.gds $(PART_PLATFORM)/gds/$(PART_SRAM).gds" \
	    -rd seal_file= -rd layer_map= -rd out_file=$(PART_BUILD)/6_final.gds \
	    -rd tech_file=$(PART_BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py)

# Write the hand-off views, one session a corner
$(PART_BUILD)/views/ebc_partition_fast.lib: $(PART_BUILD)/views.digest $(PART_BUILD)/6_final.gds
	rm -rf $(PART_BUILD)/views
	for corner in slow typ fast; do \
	    VIEW_CORNER=$$corner $(PART_OPENROAD) $(PART_FLOW)/views.tcl > $(PART_BUILD)/logs/views_$$corner.log 2>&1 \
	        || { tail -20 $(PART_BUILD)/logs/views_$$corner.log; exit 1; }; \
	    tail -1 $(PART_BUILD)/logs/views_$$corner.log; \
	done
	cp $(PART_BUILD)/6_final.gds $(PART_BUILD)/views/ebc_partition.gds

# Constraints and taps in every mode, before routing
part-early: $(PART_BUILD)/4_place.odb
	signoff run signoff/ebc_partition.toml --early $(PART_BUILD)/4_place.odb --out $(PART_BUILD)/early

# Floorplan and scan targets on the placed partition
part-check: $(PART_BUILD)/5_scan.odb
	$(call part_stage,check_floorplan,PART_DATABASE=$(PART_BUILD)/5_scan.odb $(PART_OPENROAD) scripts/check_floorplan.tcl)

# Plant each fault that the flow's own checks must catch
part-faults: $(PART_BUILD)/5_scan.odb
	scripts/plant_partition_faults.sh

# Layout picture, congestion and IR estimates, outside CI
part-picture: $(PART_BUILD)/6_final.odb
	$(PYTHON_EXE) $(PART_FLOW)/picture.py

part-congestion: $(PART_BUILD)/4_place.odb
	$(call part_stage,congestion,$(PART_OPENROAD) $(PART_FLOW)/congestion.tcl)

part-ir: $(PART_BUILD)/4_place.odb
	$(call part_stage,ir_estimate,$(PART_OPENROAD) $(PART_FLOW)/ir_estimate.tcl)

part-clean:
	rm -rf $(PART_BUILD)
