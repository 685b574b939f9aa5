# Input-to-output paths through logic only

set check port_paths
set netlist $::env(PORT_PATHS_NETLIST)
set top $::env(PORT_PATHS_TOP)

# Read the cells' views and the netlist
foreach lib $::env(PORT_PATHS_LIBS) {
    read_liberty $lib
}
read_verilog $netlist
link_design $top

# Stop on an instance without a Liberty view
# A cell that the linker leaves as a black box has no arcs, so a path
# through it would go unseen.
set instances [get_cells *]
set unknown {}
foreach instance $instances {
    set lib_cell [get_lib_cells -quiet -of_objects $instance]
    if {$lib_cell eq "" || $lib_cell eq "NULL"} {
        lappend unknown [get_full_name $instance]
    }
}
if {[llength $unknown]} {
    error "[llength $unknown] instances have no Liberty view, [lindex $unknown 0] the first"
}
puts "$check: $top linked, [llength $instances] instances, each with a Liberty view"

# Trace each output back through combinational and wire arcs
# The fan-in search stops at register outputs, macro outputs and ports, so
# an input port among the start points is a path through logic only.
set inputs [get_ports -quiet * -filter "direction == input"]
set outputs [get_ports -quiet * -filter "direction == output"]
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    error "no input or no output port found"
}
set pairs 0
set registers 0
foreach output $outputs {
    set starts [get_fanin -to $output -startpoints_only -flat -trace_arcs timing]
    foreach start $starts {
        if {![get_property $start is_port]} {
            incr registers
        } elseif {[get_property $start direction] eq "input"} {
            puts "PAIR [get_full_name $start] [get_full_name $output]"
            incr pairs
        }
    }
}

# Refuse a search that reached no register or macro pin
# An output driven by a constant is its own start point, and is no pair.
if {$registers == 0} {
    error "the fan-in of [llength $outputs] outputs reached no register or macro output"
}
puts "RESULT inputs [llength $inputs] outputs [llength $outputs] registers $registers pairs $pairs"
