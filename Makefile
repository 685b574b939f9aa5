# Hawarden-EBC build and checks

SHELL := /bin/bash
export TMPDIR ?= /tmp
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci bench mutants probe-runs shuffled-list shuffled-list-bad bist-faults early signoff part-signoff top-signoff part-release top-release clean

all: part-place top-place

# Sign-off configurations of each level, and their runs' folders
PART_CONFIG ?= signoff/ebc_partition.toml
TOP_CONFIG ?= signoff/ebc_top.toml
PART_RUN = build/signoff/$(basename $(notdir $(PART_CONFIG)))
TOP_RUN = build/signoff/$(basename $(notdir $(TOP_CONFIG)))

include model/cases.mk
include flow/partition/partition.mk
include flow/top/top.mk
include flow/sim_checks.mk
include flow/checks.mk

# Bench, mutants and coverage on the RTL
bench:
	$(SIGNOFF) run signoff/ebc_top.toml --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/ebc_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/mutants

# Bench runs with the clock and reset probes bound into the RTL
probe-runs:
	sh tb/checks/probe_runs.sh

# Long lists of shuffled and random edges: none ends before the rate bound, each reads out whole
shuffled-list:
	sh tb/checks/shuffled_list.sh

# Its bad input: a word buffer that drops IDs, which the run must fail
shuffled-list-bad:
	sh tb/checks/shuffled_list_bad.sh

# Memory BIST fault injection
bist-faults:
	sh scripts/bist_faults.sh

# Constraints and taps before routing, every level
early: part-early top-early

# Continuous integration: every step runs, the summary counts them
CI_STEPS := cases-check model-test mutants probe-runs shuffled-list shuffled-list-bad bist-faults part-place part-check part-early top-early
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
# signoff-partition builds the partition from RTL and the top's views of it,
# signs it off and writes its release package. signoff-top restores that
# package, builds the top from RTL to GDS and signs off the chip. signoff runs
# both in order, for a machine that has the time. Each script writes every
# step's start and wall time to build/signoff_steps/LEVEL/steps.txt. Every
# step runs whatever the earlier ones gave, so that one run shows every miss.
SIGNOFF_ARGS ?=
# The release runs (signoff run --release, which refuses --record) go in
# folders of their own, beside each level's recorded run.
SIGNOFF_RELEASE ?= 1
TOP_OWN_CHECKS := check-flat-timing check-insertion-skew check-hold-buffer-area check-ir-shift \
                  check-port-paths check-equiv-top scan-flush four-state-reset
OWN_CHECKS := part-check $(TOP_OWN_CHECKS)
.PHONY: signoff-partition signoff-top
signoff-partition:
	MAKE="$(MAKE)" SIGNOFF_ARGS="$(SIGNOFF_ARGS)" SIGNOFF_RELEASE=$(SIGNOFF_RELEASE) PACK_FIRST=$(PACK_FIRST) \
	    bash scripts/signoff_partition.sh

signoff-top:
	MAKE="$(MAKE)" SIGNOFF_ARGS="$(SIGNOFF_ARGS)" SIGNOFF_RELEASE=$(SIGNOFF_RELEASE) TOP_CONFIG=$(TOP_CONFIG) \
	    PART_RELEASE=$(PART_RELEASE) TOP_OWN_CHECKS="$(TOP_OWN_CHECKS)" bash scripts/signoff_top.sh

signoff:
	MAKE="$(MAKE)" SIGNOFF_ARGS="$(SIGNOFF_ARGS)" SIGNOFF_RELEASE=$(SIGNOFF_RELEASE) TOP_CONFIG=$(TOP_CONFIG) \
	    PACK_FIRST=$(PACK_FIRST) PART_RELEASE=$(PART_RELEASE) TOP_OWN_CHECKS="$(TOP_OWN_CHECKS)" \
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

# Release package of the partition
# Its views, reports and manifest are committed under release/. Its
# databases, netlists, GDS and parasitics go to the release store, outside
# the checkout, and are read back by their MD5 sums. The package is written at
# the end of the partition's closing run and must match the committed one.
RELEASE_STORE ?= /var/cache/ebc/release
export RELEASE_STORE
PART_RELEASE := 2.1
.PHONY: release-partition restore-partition release-fault

# A release's first package has no committed manifest to be held to.
# PACK_FIRST=1 writes it, for you to commit.
PACK_FIRST ?= 0
release-partition:
	PACK_FIRST=$(PACK_FIRST) scripts/release/pack.sh ebc_partition $(PART_RELEASE)

restore-partition:
	scripts/release/restore.sh ebc_partition $(PART_RELEASE)

# Passes only if the comparison fails on a manifest with one digest changed
# and the restore fails on a manifest with one MD5 sum changed. With
# PACK_FIRST=1 it damages the package just written in build/release.
RELEASE_PACKAGE = $(if $(filter 1,$(PACK_FIRST)),build/release,release)/ebc_partition/$(PART_RELEASE)
release-fault:
	RELEASE_PACKAGE=$(RELEASE_PACKAGE) scripts/release/release_fault.sh ebc_partition $(PART_RELEASE)

# Input-to-output paths through logic only, on the top's synthesized netlist
.PHONY: check-port-paths
PORT_PATHS_NETLIST ?= build/top_flow/1_synth.v
check-port-paths: $(PORT_PATHS_NETLIST)
	scripts/checks/port_paths.sh $(PORT_PATHS_NETLIST)

# Next state of every register of the top against its synthesized netlist,
# in functional mode (scan_en = 0). It stands in for the item 'registers' of
# sign-off's 'equiv' at the top (*Own checks*, Register equivalence at the
# top).
.PHONY: check-equiv-top check-equiv-top-fault
EQUIV_SYNTH ?= build/top_flow/1_synth.v
EQUIV_VIEW ?= build/top_flow/views/ebc_partition_slow.lib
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
.PHONY: handoff
HANDOFF_PART_BUILD ?= build/part_flow
HANDOFF_TOP_BUILD ?= build/top_flow
handoff:
	HANDOFF_PART_BUILD=$(HANDOFF_PART_BUILD) HANDOFF_TOP_BUILD=$(HANDOFF_TOP_BUILD) scripts/handoff/handoff.sh

# The same checks on the top's views as the tool writes them, before the
# derates and the clock tree arcs are added. Passes only if both checks fail.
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
