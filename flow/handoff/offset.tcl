# Port offsets of the top's views from flat timing

set handoff $::env(HANDOFF_DIR)
set guard $::env(HANDOFF_GUARD_NS)
set residuals $handoff/compare/unshifted/ports.txt
source scripts/handoff/groups.tcl

# Map each port's base name to its group and direction
foreach {group clock budget inputs outputs} $groups {
    foreach {direction ports} [list in $inputs out $outputs] {
        foreach port $ports {
            set member([regsub {\[\*\]$} $port {}]) [list $group $direction]
        }
    }
}

# Read the residuals with the derates, view less flat slack
# A positive residual reads better than flat timing.
set input [open $residuals]
gets $input
while {[gets $input line] >= 0} {
    lassign $line corner mode derate group direction check flat view diff
    if {$derate ne "ocv"} continue
    set residual($corner,$mode,$group,$direction,$check) $diff
}
close $input

# Turn each residual into a move of the group's arcs
# Every check then reads the guard worse than flat timing. A constraint moves
# its slack one for one. An output arc is derated like a cell, so its move is
# divided by the derate, and the min view's arcs move the other way, since a
# smaller min delay reads worse for hold at the receiver.
set table [open $handoff/compare/offsets.txt w]
puts $table [format "%-6s %-5s %-13s %-4s %-6s %9s %9s %6s" corner mode group dir check residual offset tables]
foreach corner {slow typ fast} {
    foreach mode {func bist shift} {
        set source [expr {$mode eq "bist" ? "func" : $mode}]
        set offset [dict create]
        foreach {group clock budget inputs outputs} $groups {
            foreach direction {in out} {
                foreach check {setup hold} {
                    set key $corner,$source,$group,$direction,$check
                    if {![info exists residual($key)]} { error "no residual for $key in $residuals" }
                    set value $residual($key)
                    if {$value eq "-"} {
                        dict set offset $group $direction $check 0.0
                        continue
                    }
                    if {![string is double -strict $value]} { error "residual $value for $key in $residuals" }
                    set move [expr {$value + $guard}]
                    if {$direction eq "out"} {
                        set move [expr {$check eq "setup" ? $move / $derate_late : -$move / $derate_early}]
                    }
                    dict set offset $group $direction $check $move
                }
            }
        }

        # Edit the unshifted view into the view and its min companion
        set name ebc_top_${mode}_$corner
        set input [open [file join $handoff ebc_top work $name.unshifted.lib]]
        set lines [split [read $input] "\n"]
        close $input
        set main {}
        set min {}
        set count [dict create]
        set pin ""
        set type ""
        set table_name ""
        foreach line $lines {
            if {[regexp {^library \((\S+)\) \{$} $line -> library]} {
                if {$library ne $name} { error "$name.unshifted.lib holds library $library" }
                lappend main $line
                lappend min "library (${name}_min) \{"
                continue
            }
            if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
                set type ""
            }
            regexp {^\s*timing_type : (\w+);} $line -> type
            regexp {^\s*(\w+)\(\S*\) \{} $line -> table_name
            if {![regexp {^\s*values\(} $line]} {
                lappend main $line
                lappend min $line
                continue
            }
            if {![regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
                error "$name: a table of $pin that is not on one line"
            }
            set base [regsub {\[[0-9]+\]$} $pin {}]
            if {[regexp {^(setup|hold)_(rising|falling)$} $type -> check] && [regexp {_constraint$} $table_name]} {
                if {![info exists member($base)]} {
                    if {$base ni $ungrouped} { error "$name: $pin has $type checks and is in no group" }
                    lappend main $line
                    lappend min $line
                    continue
                }
                lassign $member($base) group direction
                if {$direction ne "in"} { error "$name: output $pin has $type checks" }
                set main_move [dict get $offset $group in $check]
                set min_move $main_move
                dict incr count "$group in $check"
            } elseif {[regexp {_edge$} $type] && [regexp {^cell_(rise|fall)$} $table_name]} {
                if {![info exists member($base)]} { error "$name: $pin has $type arcs and is in no group" }
                lassign $member($base) group direction
                if {$direction ne "out"} { error "$name: input $pin has $type arcs" }
                set main_move [dict get $offset $group out setup]
                set min_move [dict get $offset $group out hold]
                dict incr count "$group out setup"
                dict incr count "$group out hold"
            } else {
                lappend main $line
                lappend min $line
                continue
            }
            foreach list {main min} move [list $main_move $min_move] {
                set moved [join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $move}]}] ,]
                lappend $list "$head$moved$tail"
            }
        }

        # Check that every measured group was moved
        foreach {group clock budget inputs outputs} $groups {
            foreach direction {in out} {
                foreach check {setup hold} {
                    set tables [expr {[dict exists $count "$group $direction $check"] ? [dict get $count "$group $direction $check"] : 0}]
                    if {$tables == 0 && $residual($corner,$source,$group,$direction,$check) ne "-"} {
                        error "$name: the $group $direction $check residual has no table to move"
                    }
                    puts $table [format "%-6s %-5s %-13s %-4s %-6s %9s %+9.4f %6d" $corner $mode $group $direction $check \
                        $residual($corner,$source,$group,$direction,$check) [dict get $offset $group $direction $check] $tables]
                }
            }
        }

        # Write the pair
        foreach list {main min} file [list $name.lib ${name}_min.lib] {
            set output [open [file join $handoff ebc_top $file] w]
            puts -nonewline $output [join [set $list] "\n"]
            close $output
        }
        puts "offset: wrote $name.lib and ${name}_min.lib, [llength $lines] lines"
    }
}
close $table
