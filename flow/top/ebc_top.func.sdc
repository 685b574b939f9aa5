# Hawarden-EBC top, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 8.68 [get_ports core_clk]

# AXI clock
# cfg_clk is divided from core_clk outside the block with rising edges aligned, so both are timed together from the same origin.
create_clock -name cfg_clk -period 17.36 [get_ports cfg_clk]

# TAP clock
create_clock -name tck -period 100.0 [get_ports tck]

# Crossings between tck and the core are bounded by set_max_delay in the shared constraints, not by clock groups.

# Test inputs
# Functional operation and BIST hold test_mode low, which opens every phase gate and selects cfg_clk at the AXI clock mux and the synchronizers on every reset.
set_case_analysis 0 [get_ports test_mode]

# The AXI registers run on cfg_clk.
set axi_clock cfg_clk
source [file join [file dirname [info script]] ebc_top.common.sdc]

# Scan ports
# Scan is idle in this mode, so its ports take their budget against core_clk.
set scan_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max 3.472 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max 3.472 [get_ports {scan_out[*] scan_phase[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*] scan_phase[*]}]
