# Release 1.1: metal-only ECO of release 1.0's routed partition

# The ECO starts from release 1.0's routed partition, which the partition
# flow rebuilds unchanged. The top's layout does not change, so its routed
# database is copied and streamed again with the ECO'd partition.
ECO1_PART := build/part_eco1
ECO1_TOP  := build/top_eco1
ECO1_THREADS ?= 6

# Run an ECO stage with its log, and keep its exit status past tee
define eco1_stage
	@mkdir -p $(2)/logs
	@echo "== $(1) started $$(date +%T)"
	@start=$$(date +%s); \
	( $(3); echo $$? > $(2)/logs/$(1).status ) 2>&1 | tee $(2)/logs/$(1).log; \
	status=$$(cat $(2)/logs/$(1).status); \
	echo "== $(1) ended with status $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

.PHONY: part-eco1 part-eco1-gds top-eco1-views top-eco1-gds eco1

part-eco1: $(ECO1_PART)/6_final.odb
part-eco1-gds: $(ECO1_PART)/6_final.gds
top-eco1-views: $(ECO1_TOP)/views/ebc_partition_fast.lib
top-eco1-gds: $(ECO1_TOP)/6_final.gds
eco1: part-eco1-gds top-eco1-gds

$(ECO1_PART)/eco.digest: part-force $(PART_BUILD)/6_final.odb
	$(call part_digest,$(PART_BUILD)/6_final.digest $(PART_FLOW)/load.tcl $(PART_FLOW)/extract.tcl eco/eco1_partition.tcl)

$(ECO1_PART)/gds.digest: part-force $(ECO1_PART)/6_final.odb
	$(call part_digest,$(ECO1_PART)/eco.digest)

$(ECO1_TOP)/views.digest: part-force $(ECO1_PART)/6_final.odb
	$(call part_digest,$(ECO1_PART)/eco.digest $(TOP_PARTITION_SDC) flow/top/views.tcl flow/model_derate.tcl)

$(ECO1_TOP)/gds.digest: part-force $(ECO1_PART)/6_final.gds $(TOP_BUILD)/6_final.odb
	$(call part_digest,$(ECO1_PART)/gds.digest $(TOP_BUILD)/6_final.digest)

# Apply the ECO to the released database
$(ECO1_PART)/6_final.odb: $(ECO1_PART)/eco.digest
	rm -f $@
	$(call eco1_stage,eco1,$(ECO1_PART),PART_BUILD=$(ECO1_PART) RELEASE_BUILD=$(PART_BUILD) openroad -no_init -exit -threads $(ECO1_THREADS) eco/eco1_partition.tcl)

# Stream the ECO'd partition as the flow streams release 1.0's
$(ECO1_PART)/6_final.gds: $(ECO1_PART)/gds.digest
	rm -f $@
	cp $(PART_PLATFORM)/lef/sg13g2_tech.lef $(ECO1_PART)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PART_PLATFORM)/sg13g2.lyt \
	    --output $(ECO1_PART)/klayout.lyt --lef-files $(ECO1_PART)/klayout_tech.lef \
	    $(PART_PLATFORM)/lef/sg13g2_stdcell.lef $(PART_PLATFORM)/lef/$(PART_SRAM).lef \
	    --reference-dir $(ECO1_PART) --map-files $(PART_PLATFORM)/sg13g2.map
	$(call eco1_stage,6_gds,$(ECO1_PART),GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	    klayout -zz -rd design_name=ebc_partition -rd in_def=$(ECO1_PART)/6_final.def \
	    -rd in_files="$(PART_PLATFORM)/gds/sg13g2_stdcell.gds $(PART_PLATFORM)/gds/$(PART_SRAM).gds" \
	    -rd seal_file= -rd layer_map= -rd out_file=$(ECO1_PART)/6_final.gds \
	    -rd tech_file=$(ECO1_PART)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py)

# Write the top's views of the ECO'd partition, one session a corner
# A metal-only change keeps the pins and the abstract, so the LEF must equal
# release 1.0's, which the top was laid out against.
$(ECO1_TOP)/views/ebc_partition_fast.lib: $(ECO1_TOP)/views.digest $(TOP_VIEWS)/ebc_partition_slow.lib
	rm -rf $(ECO1_TOP)/views
	mkdir -p $(ECO1_TOP)/views $(ECO1_TOP)/logs
	for corner in slow typ fast; do \
	    $(TOP_ENV) VIEWS_DIR=$(ECO1_TOP)/views PARTITION_ODB=$(abspath $(ECO1_PART)/6_final.odb) \
	        PARTITION_SDC=$(TOP_PARTITION_SDC) VIEW_CORNER=$$corner \
	        $(TOP_OPENROAD) flow/top/views.tcl > $(ECO1_TOP)/logs/views_$$corner.log 2>&1 \
	        || { tail -20 $(ECO1_TOP)/logs/views_$$corner.log; exit 1; }; \
	    tail -1 $(ECO1_TOP)/logs/views_$$corner.log; \
	done
	cmp $(TOP_VIEWS)/ebc_partition.lef $(ECO1_TOP)/views/ebc_partition.lef \
	    || { echo "eco1: the ECO'd partition's abstract differs from release 1.0's"; exit 1; }

# Stream the released top again with the ECO'd partition
# The top's routed database and DEF are copied unchanged. The technology
# file's LEF paths count from the DEF's folder, so the LEFs are copied too.
define eco1_top_stream
	rm -f $(ECO1_TOP)/6_final.gds
	mkdir -p $(ECO1_TOP)/logs
	test -s $(ECO1_PART)/6_final.gds
	test -s $(ECO1_TOP)/views/ebc_partition.lef
	cp $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/1_synth.v $(ECO1_TOP)/
	cmp $(TOP_BUILD)/6_final.odb $(ECO1_TOP)/6_final.odb
	cp $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(ECO1_TOP)/klayout_tech.lef
	cp $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(ECO1_TOP)/klayout_stdcell.lef
	cp $(ECO1_TOP)/views/ebc_partition.lef $(ECO1_TOP)/klayout_partition.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/sg13g2.lyt \
	    --output $(ECO1_TOP)/klayout.lyt \
	    --lef-files $(ECO1_TOP)/klayout_tech.lef $(ECO1_TOP)/klayout_stdcell.lef $(ECO1_TOP)/klayout_partition.lef \
	    --reference-dir $(ECO1_TOP) --map-files $(TOP_PLATFORM)/sg13g2.map
	@echo "== eco1 top gds started $$(date +%T)"
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	    klayout -zz -rd design_name=ebc_top -rd in_def=$(ECO1_TOP)/6_final.def \
	    -rd in_files="$(TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(ECO1_PART)/6_final.gds" \
	    -rd seal_file= -rd layer_map= -rd out_file=$(ECO1_TOP)/6_final.tmp.gds \
	    -rd tech_file=$(ECO1_TOP)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(ECO1_TOP)/logs/6_gds.log 2>&1 \
	    || { tail -20 $(ECO1_TOP)/logs/6_gds.log; exit 1; }
	mv $(ECO1_TOP)/6_final.tmp.gds $(ECO1_TOP)/6_final.gds
	@echo "== eco1 top gds wrote $(ECO1_TOP)/6_final.gds"
endef

$(ECO1_TOP)/6_final.gds: $(ECO1_TOP)/gds.digest $(ECO1_TOP)/views/ebc_partition_fast.lib
	$(eco1_top_stream)

# The same stream from released files, with no prerequisites, so that the
# top's closing run never rebuilds the partition or the top
.PHONY: top-eco1-gds-release
top-eco1-gds-release:
	$(eco1_top_stream)
