# Port timing of the routed top, flat or from its timing view

set kind $::env(COMPARE_KIND)
set corner $::env(COMPARE_CORNER)
set mode $::env(COMPARE_MODE)
set handoff $::env(HANDOFF_DIR)
set out $::env(COMPARE_OUT)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set top $handoff/ebc_top
source scripts/handoff/flat.tcl

if {$kind eq "flat"} {
    # Link the top over the partition's netlist
    set copies [link_flat $handoff $corner]
} else {
    # Read the view with its min view, or a view named alone
    set kit_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    read_liberty [require $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$kit_corner.lib]
    if {[info exists ::env(COMPARE_VIEW)]} {
        read_liberty [require $::env(COMPARE_VIEW)]
    } else {
        read_liberty [require $top/ebc_top_${mode}_$corner.lib]
        read_liberty -min [require $top/ebc_top_${mode}_${corner}_min.lib]
    }

    # Wrap the top's view in a module with the same ports
    # The ports are copied from the module header of the hand-off netlist.
    set input [open [require $top/ebc_top.v]]
    set header ""
    set declarations {}
    while {[gets $input line] >= 0} {
        if {$header eq "" && ![string match "module ebc_top *" $line]} continue
        append header $line
        if {[regexp {^\s*(input|output|inout)\s} $line]} {
            lappend declarations [string trim $line]
        } elseif {[llength $declarations]} {
            break
        }
    }
    close $input
    if {![regexp {module ebc_top\s*\(([^;]*)\);} $header -> names]} {
        error "no module header in $top/ebc_top.v"
    }
    set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $names]
    set wrapper [open $out/ebc_top_wrapper_${mode}_$corner.v w]
    puts $wrapper "module ebc_top_wrapper ([join $names {, }]);"
    foreach declaration $declarations {
        puts $wrapper "  $declaration"
    }
    puts $wrapper "  ebc_top u_ebc ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $out/ebc_top_wrapper_${mode}_$corner.v
    link_design ebc_top_wrapper
}
puts "compare: $kind $mode $corner: linked"

# Constrain the mode against the clock edges at the ports
# The sign-off SDC counts port budgets from a register's clock arrival, which
# the view has no register for, so both sides here count from the port. In
# shift mode the phase clocks are left out on both sides, as in the view, so
# core_clk reaches the chains through the phase gates.
create_clock -name core_clk -period 8.68 [get_ports core_clk]
create_clock -name cfg_clk -period 17.36 [get_ports cfg_clk]
create_clock -name tck -period 100.0 [get_ports tck]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports test_mode]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Constrain each port group from its clock at the port
source scripts/handoff/groups.tcl
foreach {group clock budget inputs outputs} $groups {
    set_input_delay -clock $clock -max $budget [get_ports $inputs]
    set_input_delay -clock $clock -min 0.0 [get_ports $inputs]
    set_output_delay -clock $clock -max $budget [get_ports $outputs]
    set_output_delay -clock $clock -min 0.0 [get_ports $outputs]
}

# Read the parasitics of the top and of every copy
if {$kind eq "flat"} {
    read_flat_parasitics $handoff $corner $copies
}

# Print the worst slack of each group, without and with the derates
proc worst {args} {
    set slack ""
    foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set value [sta::time_sta_ui [$path slack]]
        if {$slack eq "" || $value < $slack} { set slack $value }
    }
    return [expr {$slack eq "" ? "none" : [format %.4f $slack]}]
}
foreach derate {none ocv} {
    if {$derate eq "ocv"} {
        set_timing_derate -early $derate_early
        set_timing_derate -late $derate_late
    }
    foreach {group clock budget inputs outputs} $groups {
        foreach {direction ports option} [list in $inputs -from out $outputs -to] {
            foreach {side delay} {setup max hold min} {
                puts "RESULT $kind $corner $mode $derate $group $direction $side [worst $option [get_ports $ports] -path_delay $delay]"
            }
        }
    }
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Measure the insertion delay in the flat sessions
if {$kind eq "flat"} {
    source scripts/handoff/insertion.tcl
}
