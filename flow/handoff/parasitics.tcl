# Parasitics annotation check

# Stop on a loaded net that the parasitics leave out
# Dummy clock loads drive nothing, so only nets with an input load count.
proc check_parasitics {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set missing {}
    foreach {- name} [regexp -all -inline -line {^ (\S+)$} $text] {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
        if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] loaded nets have no parasitics, the first at [lindex $missing 0]"
    }
    puts "handoff: every loaded net has parasitics"
}
