# Hawarden-EBC build and checks

SHELL := /bin/bash
export TMPDIR ?= /tmp
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci bench mutants probe-runs bist-faults early signoff part-signoff top-signoff part-release top-release clean

all: part-place top-place

# Sign-off configurations of each level, and their runs' folders
# These are release 1.1's, release 1.0 with its ECO. Name
# signoff/ebc_partition.toml and signoff/ebc_top.toml to judge release 1.0.
PART_CONFIG ?= signoff/ebc_partition_eco1.toml
TOP_CONFIG ?= signoff/ebc_top_eco1.toml
PART_RUN = build/signoff/$(basename $(notdir $(PART_CONFIG)))
TOP_RUN = build/signoff/$(basename $(notdir $(TOP_CONFIG)))

include model/cases.mk
include flow/partition/partition.mk
include flow/top/top.mk
include flow/sim_checks.mk
include flow/checks.mk
include eco/eco1.mk

# Bench, mutants and coverage on the RTL
bench:
	$(SIGNOFF) run signoff/ebc_top.toml --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/ebc_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/mutants

# Bench runs with the clock and reset probes bound into the RTL
probe-runs:
	sh tb/checks/probe_runs.sh

# Memory BIST fault injection
bist-faults:
	sh scripts/bist_faults.sh

# Constraints and taps before routing, every level
early: part-early top-early

# Continuous integration: every step runs, the summary counts them
CI_STEPS := cases-check model-test mutants probe-runs bist-faults part-place part-check part-early top-early
ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	    echo "=== ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "ci: failed steps:$$failures"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Closing runs, from a clean checkout beside the locked limits
# signoff-partition builds the partition from RTL, its ECO and views, signs
# it off and writes its release package. signoff-top reads the partition and
# release 1.0's routed top from their packages and signs off the chip.
# signoff runs both in order, with the top's flow between them, for a machine
# that has the time. Each script writes every step's start and wall time to
# build/signoff_steps/LEVEL/steps.txt; every step runs whatever the earlier
# ones gave, so that one run shows every miss.
SIGNOFF_ARGS ?=
# The release runs (signoff run --release, which refuses --record) go in
# folders of their own, beside each level's recorded run.
SIGNOFF_RELEASE ?= 1
TOP_OWN_CHECKS := check-flat-timing check-insertion-skew check-hold-buffer-area check-ir-shift \
                  check-port-paths check-equiv-top scan-flush four-state-reset
OWN_CHECKS := part-check $(TOP_OWN_CHECKS)
PART_1_0_MD5 := 838921e45713485db95ea714c8fcf5cc
TOP_1_0_DEF_MD5 := 036bd33b2f41d02ba6cd3faafecd3547
.PHONY: signoff-partition signoff-top
signoff-partition:
	MAKE="$(MAKE)" SIGNOFF_ARGS="$(SIGNOFF_ARGS)" SIGNOFF_RELEASE=$(SIGNOFF_RELEASE) PART_1_0_MD5=$(PART_1_0_MD5) \
	    bash scripts/signoff_partition.sh

signoff-top:
	MAKE="$(MAKE)" SIGNOFF_ARGS="$(SIGNOFF_ARGS)" SIGNOFF_RELEASE=$(SIGNOFF_RELEASE) TOP_CONFIG=$(TOP_CONFIG) \
	    TOP_OWN_CHECKS="$(TOP_OWN_CHECKS)" bash scripts/signoff_top.sh

signoff:
	MAKE="$(MAKE)" SIGNOFF_ARGS="$(SIGNOFF_ARGS)" SIGNOFF_RELEASE=$(SIGNOFF_RELEASE) TOP_CONFIG=$(TOP_CONFIG) \
	    PART_1_0_MD5=$(PART_1_0_MD5) TOP_1_0_DEF_MD5=$(TOP_1_0_DEF_MD5) TOP_OWN_CHECKS="$(TOP_OWN_CHECKS)" \
	    bash scripts/signoff_all.sh

# Each run uses a fixed number of cores, so that runs repeat and the runs
# beside them fit in the machine. TOP_SIGNOFF_VARS sets entries of [vars].
PART_SIGNOFF_CORES ?= 4
TOP_SIGNOFF_CORES ?= 4
TOP_SIGNOFF_VARS ?=
part-signoff:
	$(SIGNOFF) run $(PART_CONFIG) -j $(PART_SIGNOFF_CORES) $(SIGNOFF_ARGS)

top-signoff:
	$(SIGNOFF) run $(TOP_CONFIG) -j $(TOP_SIGNOFF_CORES) $(TOP_SIGNOFF_VARS) $(SIGNOFF_ARGS)

# Release runs, each in its own folder
PART_RELEASE_CORES ?= 2
TOP_RELEASE_CORES ?= 4
part-release:
	$(SIGNOFF) run $(PART_CONFIG) -j $(PART_RELEASE_CORES) --release --out build/signoff/release_partition

top-release:
	$(SIGNOFF) run $(TOP_CONFIG) -j $(TOP_RELEASE_CORES) $(TOP_SIGNOFF_VARS) --release --out build/signoff/release_top

# Release packages of each level
# A level's views, reports and manifest are committed under release/; its
# databases, netlists, GDS and parasitics go to the release store, outside
# the checkout, and are read back by their MD5 sums. The partition's package
# is written at the end of its closing run and must match the committed one.
RELEASE_STORE ?= /var/cache/ebc/release
export RELEASE_STORE
PART_RELEASE := 1.1
TOP_LAYOUT_RELEASE := 1.0
.PHONY: release-partition release-top-layout restore-partition restore-top-layout release-fault
release-partition:
	scripts/release/pack.sh ebc_partition $(PART_RELEASE)

release-top-layout:
	scripts/release/pack.sh ebc_top $(TOP_LAYOUT_RELEASE)

restore-partition:
	scripts/release/restore.sh ebc_partition $(PART_RELEASE)

restore-top-layout:
	scripts/release/restore.sh ebc_top $(TOP_LAYOUT_RELEASE)

# Passes only if the comparison fails on a manifest with one digest changed
# and the restore fails on a manifest with one MD5 sum changed
release-fault:
	scripts/release/release_fault.sh ebc_partition $(PART_RELEASE)

# Input-to-output paths through logic only, on the top's synthesized netlist
.PHONY: check-port-paths
PORT_PATHS_NETLIST ?= build/top_flow/1_synth.v
check-port-paths: $(PORT_PATHS_NETLIST)
	scripts/checks/port_paths.sh $(PORT_PATHS_NETLIST)

# Next state of every register of the top against its synthesized netlist,
# in functional mode (scan_en = 0). It stands in for the item 'registers' of
# sign-off's 'equiv' at the top, which fails in whole runs of the top's
# configuration (signoff/pending); doc/checks.rst says how it works.
.PHONY: check-equiv-top check-equiv-top-fault
EQUIV_SYNTH ?= build/top_eco1/1_synth.v
EQUIV_VIEW ?= build/top_eco1/views/ebc_partition_slow.lib
EQUIV_FAULTS := build/checks/faults/equiv_top
check-equiv-top:
	scripts/checks/equiv_top.sh $(EQUIV_SYNTH) $(CHECKS_TOP)/layout/final.v $(EQUIV_VIEW)

# Bad inputs: a register that holds its value, and a scan enable register
# that does not hold 0
check-equiv-top-fault:
	mkdir -p $(EQUIV_FAULTS)
	python3 scripts/checks/equiv_top_bad.py $(CHECKS_TOP)/layout/final.v $(EQUIV_FAULTS)/next.v next
	python3 scripts/checks/equiv_top_bad.py $(CHECKS_TOP)/layout/final.v $(EQUIV_FAULTS)/enable.v enable
	scripts/checks/expect_fail.sh equiv_top "Unproven .*axi_bvalid" env CHECK_OUT=$(EQUIV_FAULTS)/next \
	    scripts/checks/equiv_top.sh $(EQUIV_SYNTH) $(EQUIV_FAULTS)/next.v $(EQUIV_VIEW)
	scripts/checks/expect_fail.sh equiv_top "hold was not proved" env CHECK_OUT=$(EQUIV_FAULTS)/enable \
	    scripts/checks/equiv_top.sh $(EQUIV_SYNTH) $(EQUIV_FAULTS)/enable.v $(EQUIV_VIEW)

# Hand-off views of both levels from the routed databases, and their checks
# The databases are release 1.1's: the ECO'd partition, and the top streamed
# again with it.
.PHONY: handoff
HANDOFF_PART_BUILD ?= build/part_eco1
HANDOFF_TOP_BUILD ?= build/top_eco1
handoff:
	HANDOFF_PART_BUILD=$(HANDOFF_PART_BUILD) HANDOFF_TOP_BUILD=$(HANDOFF_TOP_BUILD) scripts/handoff/handoff.sh

# The same checks on the top's views as the tool wrote them, which release
# 1.0 delivered; passes only if both the derated inputs and the clock tree
# arcs fail
.PHONY: handoff-bad
handoff-bad:
	scripts/handoff/handoff_bad.sh

# The same judgement on the top's views before their port offsets; passes
# only if some port group reads better than flat timing
.PHONY: handoff-optimistic
handoff-optimistic:
	scripts/handoff/handoff_optimistic.sh

clean:
	rm -rf build/*
