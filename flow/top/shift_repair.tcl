# Top repair in shift mode, one corner a session

# The flow's SDC holds test_mode low, as function and BIST do, and under it
# the shift enable's paths to the phase gates are constant, so no repair saw
# them: sign-off then found shift setup -0.309 ns from the shift enable
# register to the partition gates (a chain of sg13g2_buf_1 at 0.77 ns of
# slew) and output hold -0.090 ns at blk_data. This stage reads the shift
# mode's own SDC in sessions of its own, since its generated phase clocks
# can't be taken out of a session again, and repairs under it: setup with
# the slow cells (SHIFT_CORNER=slow), then hold with the fast ones
# (SHIFT_CORNER=fast). A session holds one corner's cells under both corner
# names, because with both corners loaded the phase clocks take the slow
# corner's latency up to their gates at the fast corner too: that session
# found 1,514 hold misses of up to -1.7 ns that one corner alone does not
# show, and ran out of buffers. The margins cover the step from the
# placement estimate to the extraction.

set shift_corner $::env(SHIFT_CORNER)
set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set build $::env(TOP_BUILD)
set_thread_count $::env(TOP_THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(PARTITION_LEF)
set libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $views/ebc_partition_slow.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $views/ebc_partition_fast.lib]]
define_corners slow fast
foreach name {slow fast} {
    foreach lib [dict get $libs $shift_corner] {
        read_liberty -corner $name $lib
    }
}

# Read an SDC and stop on any name that matches nothing
proc read_top_sdc {file} {
    tee -quiet -variable messages [list read_sdc $file]
    puts -nonewline $messages
    if {[regexp -line {^.*not found.*$} $messages]} {
        error "$file names objects that do not exist"
    }
}

if {$shift_corner eq "slow"} {
    read_db $build/6_cts.odb
} else {
    read_db $build/6_shift_setup.odb
}
set ::clock_tree_built 1
read_top_sdc flow/top/ebc_top.shift.sdc
source flow/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

estimate_parasitics -placement
puts "shift: $shift_corner cells, before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Return the names of the sg13g2_buf_1 that repair strung in series
# Setup repair here strung 27 of them (rebuffer*) after a partition's st_hit
# output, which took a path between phases from -0.2 to -1.02 ns. Each
# buffer whose input comes from another such buffer, and that one, go.
proc buffer_chains {before} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_buf_1" || [dict exists $before [$inst getName]]} continue
        set net [[$inst findITerm A] getNet]
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            set driver [$pin getInst]
            if {[[$driver getMaster] getName] eq "sg13g2_buf_1" && ![dict exists $before [$driver getName]]} {
                dict set found [$inst getName] 1
                dict set found [$driver getName] 1
            }
        }
    }
    return [dict keys $found]
}

if {$shift_corner eq "slow"} {
    set before {}
    foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }
    repair_timing -setup -skip_last_gasp -repair_tns 100 -setup_margin 0.2
    set chains [buffer_chains $before]
    if {[llength $chains]} {
        remove_buffers {*}$chains
        puts "shift: removed [llength $chains] buffers that repair strung in series"
    }
} else {
    repair_timing -hold -hold_margin 0.05 -allow_setup_violations
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "shift: $shift_corner cells, after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
if {$shift_corner eq "slow"} {
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -digits 3 > $build/6_shift_setup.rpt
    write_db $build/6_shift_setup.odb
} else {
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $build/6_shift_hold.rpt

    # Release the port wires that placement held from repair
    # The global route stage joins antenna diodes to them, and a dont_touch
    # net refuses a new pin (ODB-0373).
    set released 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            incr released
        }
    }
    puts "shift: released $released port wires"
    write_db $build/6_shift.odb
}
report_design_area
puts "shift: wrote the $shift_corner session's database"
