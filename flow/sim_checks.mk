# Scan flush and four-state reset simulations

# The final netlists of the sign-off runs, unless you name others
PART_NETLIST ?= build/signoff/ebc_partition/layout/final.v
TOP_NETLIST  ?= build/signoff/ebc_top/layout/final.v

OWN_CHECKS += scan-flush four-state-reset

.PHONY: sim-checks scan-flush scan-flush-bad four-state-reset four-state-reset-rtl four-state-reset-bad

sim-checks: scan-flush four-state-reset

# Shift through every chain of both levels
scan-flush:
	scripts/checks/scan_flush.sh $(PART_NETLIST) $(TOP_NETLIST)

# Passes only if the flush fails on a cut chain and on a partition moved to another phase
scan-flush-bad:
	scripts/checks/scan_flush_bad.sh $(PART_NETLIST) $(TOP_NETLIST)

# Reset with idle inputs on the RTL and both netlists, or on the RTL alone
four-state-reset:
	scripts/checks/reset_four_state.sh rtl $(PART_NETLIST) $(TOP_NETLIST)

four-state-reset-rtl:
	scripts/checks/reset_four_state.sh rtl $(PART_NETLIST) $(TOP_NETLIST) rtl

# Passes only if the check fails on RTL with two resets dropped
four-state-reset-bad:
	scripts/checks/reset_four_state_bad.sh

# Hand-off simulations: memory BIST on the routed netlists
.PHONY: bist-handoff bist-handoff-bad

# BIST through the TAP on RTL and on both routed netlists, then one fault of each class
bist-handoff:
	scripts/sim/bist_handoff.sh $(PART_NETLIST) $(TOP_NETLIST) rtl routed faults

# Passes only if the routed BIST fails on one planted stuck-at cell, naming its SRAM alone
bist-handoff-bad:
	scripts/sim/bist_handoff_bad.sh $(PART_NETLIST) $(TOP_NETLIST)
