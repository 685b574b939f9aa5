# Hand-off timing view, one corner and mode

source flow/handoff/load.tcl
set mode $::env(HANDOFF_MODE)
set name ${level}_${mode}_$corner
set file $out/$name.lib

# Constrain the mode as a sign-off session does
# The partition's SDC holds its test ports by case analysis only when a
# sign-off mode is named. The free view, on which the top's views are built,
# leaves them free as the top's flow and sign-off do.
if {[info exists ::env(HANDOFF_FREE)]} {
    set name ${level}_free_$corner
    set file $out/work/$name.lib
} else {
    set ::env(SIGNOFF_MODE) $mode
}
set ::clock_tree_built 1
set text [inline_sdc $sdc_dir/$level.$mode.sdc]

# Take the driving cell off every input
# write_timing_model keeps the ports' drivers, so each arc would carry the
# driver's delay into the port's wire, which the next level counts again from
# its own driver. Against flat timing of the top this read setup 0.06 to
# 0.30 ns too badly and hold as much too well, most on the long north ports.
set count [regsub -all -line {^[ \t]*set_driving_cell .*\[all_inputs\][ \t]*$} $text {} text]
if {$count != 1} {
    error "expected one set_driving_cell on all inputs in the $mode constraints, found $count"
}
read_sdc_text $text $out/work/$name.sdc

# Time every clock from its port
# A view carries arcs only for clocks that are defined on its ports, so the
# shift phase clocks, which are generated at gates inside the top, are taken
# out. core_clk then reaches the chains through the phase gates, and each
# scan arc is given against the core_clk edge that its phase passes.
foreach clock [all_clocks] {
    if {[$clock is_generated]} {
        puts "handoff: $mode: timing [get_name $clock] from core_clk"
        delete_generated_clock $clock
    }
}

# Read the extracted wires
read_spef [require $::env(HANDOFF_SPEF)]
check_parasitics

# Leave the source latency out of the model
set_clock_latency -source 0 [all_clocks]

# Write the view
write_timing_model -library_name $name $file

# Give the supply ports their power and ground roles
# write_timing_model lists VDD and VSS as plain inputs, which the next level
# would then expect to be driven.
set input [open $file]
set text [read $input]
close $input
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} { error "$file has no nominal voltage" }
set count 0
set maps ""
foreach {supply type value} [list VDD primary_power $voltage VSS primary_ground 0.0] {
    set pattern "\n(\[ \]*)pin\\(\"$supply\"\\) \\{\n\[ \]*direction : input;\n\[ \]*capacitance : \[0-9.\]+;\n\[ \]*\\}"
    incr count [regsub $pattern $text "\n\\1pg_pin($supply) {\n\\1  voltage_name : $supply;\n\\1  pg_type : $type;\n\\1}" text]
    append maps "  voltage_map ($supply, $value);\n"
}
if {$count != 2} { error "expected plain VDD and VSS pins in $file, found $count" }
regsub {\n([ ]*nom_voltage[^\n]*\n)} $text "\n\\1$maps" text
set output [open $file w]
puts -nonewline $output $text
close $output
puts "handoff: wrote $file"
