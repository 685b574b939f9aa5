# Insertion delay of core_clk in the flat top

# Read the arrival of core_clk's rising edge at a pin, early and late
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ core_clk \^ \(clock prop\)} [$path tag]]} continue
            set time [sta::time_sta_ui [$path arrival]]
            if {![dict exists $found $side] || ($side eq "max" ? $time > [dict get $found $side] : $time < [dict get $found $side])} {
                dict set found $side $time
            }
        }
        $paths finish
    }
    return $found
}

# Print the insertion delay of each kind of sink
# The partition's boundary is read at the first cells on its clk net inside.
sta::worst_slack_cmd max
set sinks [dict create top_flops {} partition_flops {} srams {} partition_inputs {}]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $sram} {
        dict lappend sinks srams $pin
    } elseif {[string match u_part* [get_full_name $cell]]} {
        dict lappend sinks partition_flops $pin
    } else {
        dict lappend sinks top_flops $pin
    }
}
foreach copy $copies {
    foreach pin [get_pins -quiet -of_objects [get_nets $copy/clk] -filter "direction == input"] {
        dict lappend sinks partition_inputs $pin
    }
}
dict for {sink pins} $sinks {
    set first {}
    set last {}
    foreach pin $pins {
        set found [arrival $pin]
        if {![dict exists $found max]} continue
        lappend first [dict get $found min]
        lappend last [dict get $found max]
    }
    if {![llength $last]} { error "no $sink sees core_clk" }
    puts [format "INSERTION %s %s pins %d clocked %d first %.4f last %.4f" $corner $sink \
              [llength $pins] [llength $last] [tcl::mathfunc::min {*}$first] [tcl::mathfunc::max {*}$last]]
}
