# Hand-off session setup

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
file mkdir $out/work

source flow/handoff/parasitics.tcl

proc require {path} {
    if {![file readable $path] || [file size $path] == 0} { error "missing input $path" }
    return $path
}

# Read the routed database
puts "handoff: $level $corner: reading $::env(HANDOFF_ODB)"
read_db [require $::env(HANDOFF_ODB)]

# Read one corner's cells
set kit_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
read_liberty [require $platform/lib/sg13g2_stdcell_$kit_corner.lib]
if {$level eq "ebc_partition"} {
    set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    read_liberty [require $platform/lib/${sram}_$sram_corner.lib]
    set sdc_dir flow/partition
} else {
    read_liberty [require $::env(HANDOFF_PARTITION_VIEWS)/ebc_partition_free_$corner.lib]
    set sdc_dir flow/top
}

# Expand the sources of a mode's SDC into one text
# The timing helper of the sign-off command stays a source line, since the
# port budgets need it in the sessions that read this text.
proc inline_sdc {file} {
    set input [open [require $file]]
    set lines [split [read $input] "\n"]
    close $input
    set text {}
    foreach line $lines {
        if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
            lappend text $line
        } elseif {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
            lappend text [string trimright [inline_sdc [file join [file dirname $file] $name]] "\n"]
        } elseif {[regexp {^\s*source\s+(\S+)\s*$} $line -> name]} {
            lappend text [string trimright [inline_sdc $name] "\n"]
        } elseif {[regexp {^\s*source\M} $line]} {
            error "$file: cannot expand '$line'"
        } else {
            lappend text $line
        }
    }
    return "[join $text "\n"]\n"
}

# Read an SDC text and stop on any name that matches nothing
proc read_sdc_text {text file} {
    set output [open $file w]
    puts -nonewline $output $text
    close $output
    puts "handoff: reading $file"
    tee -quiet -variable messages [list read_sdc $file]
    puts -nonewline $messages
    set misses [regexp -all -inline -line {^.*(not found|no match|does not exist).*$} $messages]
    if {[llength $misses]} {
        error "$file names [llength $misses] objects that do not exist"
    }
}

