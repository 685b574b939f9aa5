# Read a hand-off SDC back on the hand-off netlist

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/handoff/parasitics.tcl

proc require {path} {
    if {![file readable $path] || [file size $path] == 0} { error "missing input $path" }
    return $path
}

# Read the slow corner's cells and the netlist
read_liberty [require $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
if {$level eq "ebc_partition"} {
    read_liberty [require $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
} else {
    read_liberty [require $::env(HANDOFF_PARTITION_VIEWS)/ebc_partition_free_slow.lib]
}
read_verilog [require $out/$level.v]
link_design $level

# Read the constraints with nothing but the kit and the hand-off files
read_spef [require $out/$level.slow.spef]
sta::redirect_string_begin
source [require $out/${level}_$mode.sdc]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp -line {^.*(not found|no match|does not exist).*$} $messages line]} {
    error "${level}_$mode.sdc: $line"
}
read_spef $out/$level.slow.spef
check_parasitics

# Print the slack for the driver to hold against the sign-off SDC's
foreach side {max min} label {setup hold} {
    puts [format "RESULT %s %s %s %.4f" $level $mode $label [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}
