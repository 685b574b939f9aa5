# Fold the on-chip variation derates into a timing view's input checks
#
# write_timing_model leaves set_timing_derate out: a view written with the
# constraints' early 0.95 and late 1.05 equals one written without them, to
# the last digit (closure_4, partition's slow view). The next level derates
# the view's delay arcs as its own cells, but a setup or hold constraint is a
# check, which it never derates. Each input's constraint was therefore short
# by the derates on the block's own clock tree and data path: at u_part3's
# key_valid, 0.105 ns of setup, which flat timing found and the top missed.
#
# fold_input_derates times the worst path from each edge of every input that
# carries a constraint in the view, once with the derates and once without.
# The constraint moves by the slack that the derates take, less the shift of
# the input's own arrival (its delay may count from a register's clock, which
# the derates move too, while the view counts from the edge at the port). A
# view's constraint is the worst over the input's endpoints, and so is the
# path that is timed. The input delays are left as they are: OpenSTA can't
# replace one that has a reference pin.
#
# The session must hold the block's constraints, with their derates, and its
# parasitics. Call it after write_timing_model; it rewrites only the view's
# setup and hold values, and takes the derates off the session.

# The worst path from one input edge: its slack and its time at the port
proc model_derate_path {name edge side} {
    set from [dict get {rise -rise_from fall -fall_from} $edge]
    sta::redirect_string_begin
    report_checks $from [get_ports $name] -path_delay $side -group_path_count 1 -format full -digits 6
    set report [sta::redirect_string_end]
    set escaped [string map {[ \\[ ] \\]} $name]
    set worst ""
    foreach path [lrange [split [string map [list "Startpoint:" \x01] $report] \x01] 1 end] {
        if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \(} $path -> slack]} {
            error "model_derate: no slack in the $side path from $name ($edge)"
        }
        if {![regexp -line "^\\s*-?\[0-9.\]+\\s+(-?\[0-9.\]+) \[\\^v\] $escaped \\(in\\)" $path -> time]} {
            error "model_derate: the $side path from $name ($edge) does not start at the port"
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $time] }
    }
    if {$worst eq ""} { error "model_derate: no $side path from $name ($edge)" }
    return $worst
}

# The timing groups of one pin's block, each up to its closing brace
proc model_derate_groups {block} {
    set groups {}
    set from 0
    while {[regexp -indices -start $from {timing\(\) \{} $block match]} {
        set open [lindex $match 0]
        set close [string first "\n      \}" $block $open]
        if {$close < 0} { error "model_derate: unterminated timing group" }
        lappend groups [string range $block $open $close]
        set from [expr {$close + 1}]
    }
    return $groups
}

proc model_derate_paths {needs} {
    set paths [dict create]
    foreach need $needs {
        lassign $need name side edge
        dict set paths $name $side $edge [model_derate_path $name $edge $side]
    }
    return $paths
}

proc fold_input_derates {lib_file} {
    set input [open $lib_file]
    set text [read $input]
    close $input

    # Find every input pin that carries a setup or hold constraint, and the
    # edges that each constraint gives
    set constrained {}
    set needs {}
    foreach {- name} [regexp -all -inline {\n[ ]*pin\("([^"]+)"\) \{\n[ ]*direction : input;} $text] {
        set start [string first "pin(\"$name\") \{" $text]
        set end [string first "\n    pin(" $text [expr {$start + 1}]]
        if {$end < 0} { set end [string first "\n  \}" $text $start] }
        set block [string range $text $start $end]
        foreach group [model_derate_groups $block] {
            if {![regexp {timing_type : (setup|hold)_rising;} $group -> check]} continue
            set side [expr {$check eq "setup" ? "max" : "min"}]
            foreach edge {rise fall} {
                if {[string match "*${edge}_constraint*" $group]} { lappend needs [list $name $side $edge] }
            }
        }
        if {[regexp {timing_type : (setup|hold)_rising;} $block]} { lappend constrained $name }
    }
    if {[llength $constrained] == 0} { error "model_derate: $lib_file has no constrained input" }
    if {[llength [get_ports $constrained]] != [llength $constrained]} {
        error "model_derate: not every constrained input of $lib_file is a port of the design"
    }

    # Time each input's worst paths with the derates and without
    set derated [model_derate_paths $needs]
    unset_timing_derate
    set plain [model_derate_paths $needs]

    # Add the slack that the derates take to each constraint
    # setup_rising takes the max slacks and hold_rising the min slacks.
    set changed 0
    set largest 0.0
    set largest_pin ""
    foreach name $constrained {
        set start [string first "pin(\"$name\") \{" $text]
        set end [string first "\n    pin(" $text [expr {$start + 1}]]
        if {$end < 0} { set end [string first "\n  \}" $text $start] }
        set block [string range $text $start [expr {$end - 1}]]
        set new_block ""
        set rest $block
        while {[regexp -indices {timing\(\) \{} $rest match]} {
            set open [lindex $match 0]
            set close [string first "\n      \}" $rest $open]
            if {$close < 0} { error "model_derate: unterminated timing group at $name" }
            set group [string range $rest $open $close]
            append new_block [string range $rest 0 [expr {$open - 1}]]
            set rest [string range $rest [expr {$close + 1}] end]
            if {![regexp {timing_type : (setup|hold)_rising;} $group -> check]} {
                append new_block $group
                continue
            }
            set side [expr {$check eq "setup" ? "max" : "min"}]
            foreach edge {rise fall} {
                if {![string match "*${edge}_constraint*" $group]} continue
                # The constraint moves by the slack that the derates take, less
                # (setup) or plus (hold) the shift of the input's own arrival,
                # which the view doesn't carry: its budget counts from the edge
                # at the port.
                lassign [dict get $plain $name $side $edge] plain_slack plain_time
                lassign [dict get $derated $name $side $edge] derated_slack derated_time
                set shift [expr {$derated_time - $plain_time}]
                set loss [expr {$plain_slack - $derated_slack + ($side eq "max" ? -$shift : $shift)}]
                if {$loss < -1e-4} {
                    error "model_derate: the derates give $name more $check slack ($edge, [format %.4f $loss] ns)"
                }
                set pattern [string map [list EDGE $edge] {(EDGE_constraint\(scalar\) \{\n[ ]*values\(")([-0-9.eE]+)("\);)}]
                if {![regexp $pattern $group -> - value]} {
                    error "model_derate: no scalar $edge $check value at $name"
                }
                set folded [format %.5f [expr {$value + $loss}]]
                regsub $pattern $group "\\1$folded\\3" group
                incr changed
                if {$loss > $largest} {
                    set largest $loss
                    set largest_pin "$name $check $edge"
                }
            }
            append new_block $group
        }
        append new_block $rest
        set text [string replace $text $start [expr {$end - 1}] $new_block]
    }

    set output [open $lib_file w]
    puts -nonewline $output $text
    close $output
    puts "model_derate: folded the derates into $changed constraints of [llength $constrained] inputs, the most [format %.3f $largest] ns at $largest_pin"
    return $changed
}
