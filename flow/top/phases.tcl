# Shift phases of the top's flops

# Return the clock gate or clock mux that clocks a flop, following clock
# buffers back from its clock pin, or "" for a flop on a port's clock
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set name [$driver getName]
        set master [[$driver getMaster] getName]
        if {$master eq "sg13g2_lgcp_1" || [string match sg13g2_mux2* $master]} {
            return $name
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Return the shift phase of a flop, or -1 for one outside the phases (the
# TAP on tck, the phase counter and the core reset synchronizer on the free
# core_clk). The AXI domain counts as phase 3, because test mode moves it onto
# that phase at the clock mux.
proc shift_phase {inst} {
    set root [clock_root $inst]
    if {[regexp {gen_phase\\?\[(\d)\\?\]\.u_group_gate} $root -> phase]} {
        return $phase
    }
    if {[string match *u_cfg_mux* $root]} {
        return 3
    }
    return -1
}

# Return the mean late arrival at a list of clock pins
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Return the largest clock tree path of a partition view, in ns
proc partition_tree_delay {view} {
    set input [open $view]
    set text [read $input]
    close $input
    set delays {}
    foreach {match delay} [regexp -all -inline {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text] {
        lappend delays $delay
    }
    foreach {match delay} [regexp -all -inline {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("[0-9.]+"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text] {
        lappend delays $delay
    }
    if {![llength $delays]} {
        error "no max_clock_tree_path in $view"
    }
    return [lindex [lsort -real $delays] end]
}

# Return the middle of a partition view's rising clock tree paths, in ns
# The partition's flops and SRAMs lie between its min and max clock tree
# paths. The top's own flops are balanced to the middle of that range, so that
# the spread over every sink is the partition's own spread and no more. The
# flops are rising-edge, so the rising paths are read.
proc partition_tree_center {view} {
    set input [open $view]
    set text [read $input]
    close $input
    foreach kind {min max} {
        set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
        if {![regexp $kind$pattern $text -> path($kind)]} {
            error "no rising ${kind}_clock_tree_path in $view"
        }
    }
    return [expr {($path(min) + $path(max)) / 2.0}]
}

# Print the late clock arrival at each clock root's flops and at the
# partitions' flops and SRAMs, whose view adds its own clock tree path
proc report_insertion {stage tree_delay} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [[$inst getMaster] getName] in {sg13g2_lgcp_1 ebc_partition}} continue
        set pin [get_pins [$inst getName]/CLK]
        set root [clock_root $inst]
        if {$root eq ""} {
            set root "[get_full_name [lindex [get_property $pin clocks] 0]] without a gate"
        }
        lappend late($root) [get_property $pin arrival_max_rise]
    }
    foreach part {u_part0 u_part1 u_part2 u_part3} {
        lappend late(partitions) [expr {[get_property [get_pins $part/clk] arrival_max_rise] + $tree_delay}]
    }
    foreach root [lsort [array names late]] {
        set sorted [lsort -real $late($root)]
        puts [format "%s: %-58s %4d sinks, %.3f to %.3f ns" $stage $root [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
    }
}
