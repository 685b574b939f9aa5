# Partition flow through placement

PART_FLOW     := flow/partition
PART_BUILD    := build/part_flow
PART_ORFS     := $(PART_BUILD)/orfs
PART_OPENROAD := openroad -no_init -exit -threads 5
PART_RTL       = rtl/ebc_defines.vh rtl/ebc_partition.v rtl/ebc_sram_512x64.v \
                 $(sort $(wildcard rtl/ebc_part_*.v))
PART_SDC       = $(wildcard $(PART_FLOW)/*.sdc)

.PHONY: part-synth part-floorplan part-pdn part-place part-early part-check part-faults part-picture part-congestion part-ir part-clean

part-synth: $(PART_BUILD)/1_synth.v
part-floorplan: $(PART_BUILD)/2_floorplan.odb
part-pdn: $(PART_BUILD)/3_pdn.odb
part-place: $(PART_BUILD)/4_place.odb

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
	$(call part_digest,$(PART_BUILD)/3_pdn.digest $(PART_FLOW)/load.tcl $(PART_FLOW)/place.tcl $(PART_FLOW)/checks.tcl $(PART_SDC))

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

# Constraints and taps in every mode, before routing
part-early: $(PART_BUILD)/4_place.odb
	signoff run signoff/ebc_partition.toml --early $(PART_BUILD)/4_place.odb --out $(PART_BUILD)/early

# Floorplan and scan targets on the placed partition
part-check: $(PART_BUILD)/4_place.odb
	$(call part_stage,check_floorplan,$(PART_OPENROAD) scripts/check_floorplan.tcl)

# Plant each fault that the flow's own checks must catch
part-faults: $(PART_BUILD)/4_place.odb
	scripts/plant_partition_faults.sh

# Layout picture, congestion and IR estimates, outside CI
part-picture: $(PART_BUILD)/4_place.odb
	$(PYTHON_EXE) $(PART_FLOW)/picture.py

part-congestion: $(PART_BUILD)/4_place.odb
	$(call part_stage,congestion,$(PART_OPENROAD) $(PART_FLOW)/congestion.tcl)

part-ir: $(PART_BUILD)/4_place.odb
	$(call part_stage,ir_estimate,$(PART_OPENROAD) $(PART_FLOW)/ir_estimate.tcl)

part-clean:
	rm -rf $(PART_BUILD)
