# Hand-off constraints, abstract, netlists and pin order

source flow/handoff/load.tcl
set mode $::env(HANDOFF_MODE)

# Constrain the mode as a sign-off session does
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set text [inline_sdc $sdc_dir/$level.$mode.sdc]
read_spef [require $::env(HANDOFF_SPEF)]
read_sdc_text $text $out/work/${level}_$mode.signoff.sdc

# Read the parasitics again
# The SDC's arrival queries keep each net's reduced model from before its
# loads were set.
read_spef $::env(HANDOFF_SPEF)
check_parasitics

# Print the slack that the read-back of the written SDC must repeat
foreach side {max min} label {setup hold} {
    puts [format "RESULT %s %s %s %.4f" $level $mode $label [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}

# Collect the register that each port budget counts from
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock pin
    if {[dict exists $references $clock]} { error "two reference registers for $clock" }
    dict set references $clock $pin
}
if {![dict size $references]} { error "the $mode constraints name no budget clock" }

# Write the SDC for the integrator
# The sign-off helper is replaced by a procedure that returns the same
# reference pin, found on this layout, so the file needs nothing else.
set lines {}
lappend lines "# $level, $mode mode"
lappend lines "# Written by make handoff from $sdc_dir/$level.$mode.sdc and the files that it sources" ""
lappend lines "# Settings that the constraints read" "set ::clock_tree_built 1" "set ::env(SIGNOFF_MODE) $mode" ""
lappend lines "# Reference registers of the port budgets"
lappend lines "# Each port delay counts from the clock arrival at the register nearest the"
lappend lines "# mean arrival of its clock in the routed layout."
lappend lines "proc at_mean_arrival {clock} \{"
lappend lines "    set pins \{"
dict for {clock pin} $references {
    set escaped [string map {\[ \\\[ \] \\\]} $pin]
    lappend lines "        $clock \{$escaped\}"
}
lappend lines "    \}" "    return \[list -clock \$clock -reference_pin \[get_pins \[dict get \$pins \$clock\]\]\]" "\}" ""
regsub -all -line {^[ \t]*source[ \t]+/opt/signoff/sdc\.tcl[ \t]*\n} $text {} body
set output [open $out/${level}_$mode.sdc w]
puts $output [join $lines "\n"]
puts -nonewline $output $body
close $output
puts "handoff: wrote $out/${level}_$mode.sdc, references [dict keys $references]"

# Write the abstract, netlists and pin order with the functional mode
if {$mode eq "func"} {
    source flow/handoff/abstract.tcl
}
