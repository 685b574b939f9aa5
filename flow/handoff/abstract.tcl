# Hand-off abstract, netlists and pin order

# Write the abstract and the netlists
write_abstract_lef -bloat_occupied_layers $out/$level.lef
write_verilog $out/$level.v
write_verilog -include_pwr_gnd $out/${level}_pg.v
puts "handoff: wrote $out/$level.lef, $level.v and ${level}_pg.v"

# Find the clock of each port's delay in this mode
set constraints $out/work/${level}_$mode.written.sdc
write_sdc -no_timestamp $constraints
set input [open $constraints]
set port_clocks {}
foreach line [split [read $input] "\n"] {
    if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{(.+)\}\]$} $line -> - clock names]} continue
    foreach port $names {
        set port [string map {\\ {}} $port]
        if {![dict exists $port_clocks $port] || $clock ni [dict get $port_clocks $port]} {
            dict lappend port_clocks $port $clock
        }
    }
}
close $input
foreach clock [all_clocks] {
    foreach source [$clock sources] { dict lappend port_clocks [get_full_name $source] [get_name $clock] }
}

# Write the pin order, side by side
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set rows {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set pins [$term getBPins]
    if {![llength $pins]} { error "port [$term getName] has no pin shape" }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    set along [expr {$side in {west east} ? $y : $x}]
    set name [$term getName]
    set clocks [expr {[dict exists $port_clocks $name] ? [join [dict get $port_clocks $name] ,] : "-"}]
    lappend rows [list $side $along $name [[$box getTechLayer] getName] \
        [format %.3f [expr {double($x) / $units}]] [format %.3f [expr {double($y) / $units}]] \
        [string tolower [$term getIoType]] $clocks]
}
set order {}
foreach side {west north east south} {
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $side]] { lappend order $row }
}
set output [open $out/${level}_pins.tsv w]
puts $output [join {name side layer x_um y_um direction clock} "\t"]
foreach row $order {
    lassign $row side - name layer x y direction clocks
    puts $output [join [list $name $side $layer $x $y $direction $clocks] "\t"]
}
close $output
set unclocked [llength [lsearch -all -index 7 $order -]]
puts "handoff: wrote $out/${level}_pins.tsv, [llength $order] ports, $unclocked without a clock"
