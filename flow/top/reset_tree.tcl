# Reset trees by placement

# Split pins into groups of at most a given size
# Each split halves a group across its wider side, so every group is compact.
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$spread_x >= $spread_y ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_loads [lrange $sorted $half end] $limit]]
}

# Give a pin's name and location in microns
proc pin_location {iterm} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
                [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# Build a tree of at most eight loads a buffer on one net
proc build_fanout_tree {net_name prefix} {
    set loads {}
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [pin_location $iterm] }
    }
    set pins [llength $loads]
    set level 0
    while {[llength $loads] > 8} {
        set cell [lindex {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} [expr {min($level, 2)}]]
        set drivers {}
        foreach group [split_loads $loads 8] {
            set x 0.0
            set y 0.0
            foreach load $group {
                set x [expr {$x + [lindex $load 1]}]
                set y [expr {$y + [lindex $load 2]}]
            }
            set count [llength $group]
            set buffer [insert_buffer -buffer_cell $cell -net $net_name \
                            -load_pins [get_pins [lmap load $group {string map {\\ {}} [lindex $load 0]}]] \
                            -location [list [expr {$x / $count}] [expr {$y / $count}]] \
                            -buffer_name ${prefix}_${level}_[llength $drivers]]
            lappend drivers [pin_location [[sta::sta_to_db_inst $buffer] findITerm A]]
        }
        puts "reset tree: $net_name level $level, [llength $drivers] $cell"
        set loads $drivers
        incr level
    }
    puts "reset tree: $net_name drives $pins pins through $level levels"
}

# Build the tree of each reset synchronizer's clear net
# Left alone, repair_design met the fanout limit of 8 on the core reset's
# 730 pins with chains of sg13g2_buf_1, 5.5 ns deep at the slow corner, and
# the clears then reached the output ports and the partitions 2.2 ns late.
proc build_reset_trees {} {
    foreach sync {u_core_reset u_cfg_reset u_tap_reset} {
        set nets [dict create]
        foreach pin [get_pins -quiet [get_fanout -from [get_pins $sync.stage2*/Q] -endpoints_only -flat] \
                         -filter "lib_pin_name == RESET_B"] {
            dict incr nets [get_full_name [get_nets -of_objects $pin]]
        }
        if {![dict size $nets]} { error "reset tree: no clear pins behind $sync" }
        dict for {net_name count} $nets {
            build_fanout_tree $net_name [string trimleft $sync u_]_tree
        }
    }
}
