# Partition placement checks

set failures {}

# Check for unconstrained endpoints
tee -quiet -variable messages {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
puts -nonewline $messages
if {[string trim $messages] ne ""} {
    lappend failures "check_setup reported problems"
}

# Check that every macro is legal
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend failures "$name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "$name is off the manufacturing grid at $x $y"
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} continue
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}

# Check that no cell lies over a macro
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax] && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax]} {
            lappend failures "[$inst getName] lies over [$macro getName]"
        }
    }
}

# Check that every macro supply pin is on a supply net
foreach inst $macros {
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "[$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
        }
    }
}

# Check that the grid reaches every supply pin
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        lappend failures "there is no $net net"
        continue
    }
    set broken [catch {tee -quiet -variable messages [list check_power_grid -net $net]} error]
    puts -nonewline $messages
    if {$broken || ![regexp {All shapes on net \S+ are connected} $messages] || [regexp {WARNING|ERROR} $messages]} {
        lappend failures "$net does not reach every supply pin ([string trim $error])"
    }
}

# Report
foreach failure $failures {
    puts "check failed: $failure"
}
if {[llength $failures]} {
    error "[llength $failures] placement checks failed"
}
puts "checks: passed"
