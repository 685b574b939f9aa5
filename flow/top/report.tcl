# Top timing by mode and corner

set platform $::env(PLATFORM_DIR)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set database $::env(REPORT_ODB)
set_thread_count $::env(TOP_THREADS)

# Read the database and one corner, as sign-off does
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(PARTITION_LEF)
read_db $database
switch $corner {
    slow {
        read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        read_liberty $::env(VIEWS_DIR)/ebc_partition_slow.lib
    }
    fast {
        read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        read_liberty $::env(VIEWS_DIR)/ebc_partition_fast.lib
    }
    default {
        error "unknown corner $corner"
    }
}

# Propagate the clocks once the tree is built
set tree_buffers [llength [get_cells -quiet clkbuf_*]]
set ::clock_tree_built [expr {$tree_buffers > 0}]
read_sdc flow/top/ebc_top.$mode.sdc
source $platform/setRC.tcl

# Time the arcs from clear pins to register outputs
# The core and AXI resets are asserted on their own clock edges, and the
# registers they clear feed the other domain, so those arcs are data paths.
# OpenROAD's timer ignores a plain set of sta_preset_clr_arcs_enabled, so the
# command behind the variable is called and its state read back.
sta::set_preset_clr_arcs_enabled 1
if {![sta::preset_clr_arcs_enabled]} { error "the clear-to-output arcs could not be enabled" }

# Read the extracted wires of the final database, else estimate them
set spef [file rootname $database].spef
if {[file exists $spef] && [file mtime $spef] >= [file mtime $database]} {
    read_spef $spef
    set wires extracted
} else {
    estimate_parasitics -placement
    set wires estimated
}
puts "report: $mode mode, $corner corner, $wires wires, $tree_buffers tree buffers"

# Summarize setup and hold
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Report the tree
if {$::clock_tree_built} {
    report_clock_skew -setup -digits 3
    report_clock_skew -hold -digits 3
    report_clock_min_period
}

# List the worst endpoints and paths
report_checks -path_delay max -group_path_count 25 -format end
report_checks -path_delay max -group_path_count 6 -fields {slew cap fanout input_pin} -digits 3
report_checks -path_delay min -group_path_count 25 -format end
report_checks -path_delay min -group_path_count 4 -digits 3
