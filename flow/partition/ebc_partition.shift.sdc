# Partition timing, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock
# The top gates one core_clk pulse in four onto the partition's clk port.
set period 34.72
create_clock -name shift_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks shift_clk]
set_clock_uncertainty -hold 0.05 [get_clocks shift_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test ports
# Hold test_mode and scan_en high in sign-off sessions only. The flow leaves
# them free and times the shift paths at the core clock instead.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 1 [get_ports {test_mode scan_en}]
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
# Every port is registered on both sides, so each side gets 40% of the period.
set budget [expr {0.4 * $period}]
set outside [at_mean_arrival shift_clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
