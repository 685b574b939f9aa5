# Hawarden-EBC top, scan port budgets against the shift phases

# Scan chain ports
# Each chain shifts on its own phase, so its ports take their budget against that phase clock.
# test_mode reaches every phase, so its delay is given against all four.
for {set phase 0} {$phase < 4} {incr phase} {
    set shift [at_mean_arrival shift_clk$phase]
    set bits [list [expr {2 * $phase}] [expr {2 * $phase + 1}]]
    for {set chain 0} {$chain < 16} {incr chain} {
        lappend bits [expr {8 + 16 * $phase + $chain}]
    }
    set inputs [get_ports [lmap bit $bits {format "scan_in\[%d\]" $bit}]]
    set outputs [get_ports [lmap bit $bits {format "scan_out\[%d\]" $bit}]]
    set_input_delay {*}$shift -max 13.888 $inputs
    set_input_delay {*}$shift -min 0.0 $inputs
    set_output_delay {*}$shift -max 13.888 $outputs
    set_output_delay {*}$shift -min 0.0 $outputs
    set more [expr {$phase > 0 ? "-add_delay" : ""}]
    set_input_delay {*}$shift -max 13.888 {*}$more [get_ports test_mode]
    set_input_delay {*}$shift -min 0.0 {*}$more [get_ports test_mode]
}

# Scan enable and phase
# scan_en is sampled and scan_phase is driven by registers on the ungated core_clk, so both take their budget against it.
set_input_delay {*}$core -max 3.472 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_output_delay {*}$core -max 3.472 [get_ports {scan_phase[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_phase[*]}]
