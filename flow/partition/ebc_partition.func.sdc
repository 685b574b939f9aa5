# Partition timing, functional mode

source /opt/signoff/sdc.tcl

# Core clock
set period 8.68
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test ports
# Hold test_mode and scan_en low in sign-off sessions only. The flow leaves
# them free so that repair also sees the shift paths, at the core clock.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SRAM read data
# The kit's Liberty gives A_DOUT a limit of 6.4e-14 pF, a slip for the 0.064 pF
# at which its own tables end. Hold the pins to that figure instead.
set_max_capacitance 0.064 [get_pins {u_*sram*/u_macro/A_DOUT[*]}]

# Port budgets
# Every port is registered on both sides, in the partition and in the top, so
# each side gets 40% of the period and the spine's wires keep the rest.
set budget [expr {0.4 * $period}]
set outside [at_mean_arrival core_clk]

# Reset, released by the top's synchronizer
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Key stream
set key_in [get_ports {key_valid key_data[*] key_end}]
set_input_delay {*}$outside -max $budget $key_in
set_input_delay {*}$outside -min 0.0 $key_in
set_output_delay {*}$outside -max $budget [get_ports key_credit]
set_output_delay {*}$outside -min 0.0 [get_ports key_credit]

# Load bus
set load_in [get_ports {ld_valid ld_mem[*] ld_addr[*] ld_data[*]}]
set_input_delay {*}$outside -max $budget $load_in
set_input_delay {*}$outside -min 0.0 $load_in

# Readout and status
set read_in [get_ports {rd_en rd_addr[*]}]
set read_out [get_ports {rd_data[*] rd_valid done st_hit}]
set_input_delay {*}$outside -max $budget $read_in
set_input_delay {*}$outside -min 0.0 $read_in
set_output_delay {*}$outside -max $budget $read_out
set_output_delay {*}$outside -min 0.0 $read_out

# Memory BIST
set bist_in [get_ports {bist_mode bist_valid bist_write bist_addr[*] bist_data[*]}]
set_input_delay {*}$outside -max $budget $bist_in
set_input_delay {*}$outside -min 0.0 $bist_in
set_output_delay {*}$outside -max $budget [get_ports {bist_fail[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_fail[*]}]

# Scan
set scan_in [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max $budget $scan_in
set_input_delay {*}$outside -min 0.0 $scan_in
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
