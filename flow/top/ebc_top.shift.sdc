# Hawarden-EBC top, scan shift mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 8.68 [get_ports core_clk]

# AXI clock
# cfg_clk stops at the test clock mux in this mode. It stays defined so that the port keeps its clock.
create_clock -name cfg_clk -period 17.36 [get_ports cfg_clk]

# TAP clock
create_clock -name tck -period 100.0 [get_ports tck]

# Shift phases
# Phase q passes core_clk pulse 2q+1 of every eight edges, so each gate output is a 28.8 MHz clock one core period after the last. The partition gate and the flop-group gate of a phase carry one clock.
for {set phase 0} {$phase < 4} {incr phase} {
    set gates [get_pins [list [format {u_clock_unit.gen_phase[%d].u_partition_gate.u_gate/GCLK} $phase] \
                              [format {u_clock_unit.gen_phase[%d].u_group_gate.u_gate/GCLK} $phase]]]
    set edges [list [expr {1 + 2 * $phase}] [expr {2 + 2 * $phase}] [expr {9 + 2 * $phase}]]
    # Define the phase clock on both gates of the phase.
    create_generated_clock -name shift_clk$phase -source [get_ports core_clk] -edges $edges $gates
}

# Test inputs
# Shift holds test_mode high, which puts the AXI domain on phase 3 and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free. It reaches only the register that samples it at the phase wrap, which drives every scan enable, so the functional paths are timed against the phase clocks beside the shift paths. Capture comes four core cycles after the last shift, which the functional mode covers.

# The AXI registers shift on phase 3 in this mode, so the AXI ports are timed against it.
set axi_clock shift_clk3
source [file join [file dirname [info script]] ebc_top.common.sdc]

source [file join [file dirname [info script]] ebc_top.scan.sdc]
