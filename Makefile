# Hawarden-EBC build and checks

SHELL := /bin/bash
export TMPDIR ?= /tmp
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci bench mutants probe-runs bist-faults early signoff part-signoff top-signoff clean

all: part-place top-place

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

# Sign-off of every level, from a clean checkout
# Each step runs whatever the earlier ones gave, so that one run shows every
# miss. The partition's run comes first, since the top's levels check reads it.
SIGNOFF_ARGS ?=
OWN_CHECKS := part-check scan-flush four-state-reset check-flat-timing check-insertion-skew \
              check-hold-buffer-area check-ir-shift check-port-paths
SIGNOFF_STEPS := part-views part-signoff top-gds top-handoff top-signoff $(OWN_CHECKS)
signoff:
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== signoff: $$step started $$(date +%T)"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "signoff: failed steps:$$failures"; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

part-signoff:
	$(SIGNOFF) run signoff/ebc_partition.toml $(SIGNOFF_ARGS)

top-signoff:
	$(SIGNOFF) run signoff/ebc_top.toml $(SIGNOFF_ARGS)

# Input-to-output paths through logic only, on the top's synthesized netlist
.PHONY: check-port-paths
PORT_PATHS_NETLIST ?= build/top_flow/1_synth.v
check-port-paths: $(PORT_PATHS_NETLIST)
	scripts/checks/port_paths.sh $(PORT_PATHS_NETLIST)

# Hand-off views of both levels from the routed databases, and their checks
.PHONY: handoff
handoff:
	scripts/handoff/handoff.sh

clean:
	rm -rf build/*
