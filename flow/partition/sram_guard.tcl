# Global route guard over the SRAMs

# Close Metal2 to Metal4 over the SRAMs away from their pin edges
proc close_srams_to_global_route {} {
    set block [ord::get_db_block]
    set margin [expr {round(15.0 * [$block getDbUnitsPerMicron])}]
    set obstructions {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set pin_y {}
        foreach pin [$inst getITerms] {
            if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "SIGNAL"} continue
            lappend pin_y [lindex [$pin getAvgXY] 2]
        }
        set pins_low [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y] < ([$box yMin] + [$box yMax]) / 2}]
        set y0 [expr {$pins_low ? [$box yMin] + $margin : [$box yMin]}]
        set y1 [expr {$pins_low ? [$box yMax] : [$box yMax] - $margin}]
        foreach layer {Metal2 Metal3 Metal4} {
            lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
                [$box xMin] $y0 [$box xMax] $y1]
        }
    }
    return $obstructions
}

# Take those obstructions off again
proc open_srams {obstructions} {
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
}
