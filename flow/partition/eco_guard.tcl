# Global route guard over the SRAMs for the repair stages

# The repair stages route their changed nets again with Metal5 closed over the
# SRAMs too, besides sram_guard.tcl's Metal2 to Metal4. In a build of
# closure_3, the repair stage routed bank_word1[57], which ran round bank 3
# before, across it, and the detailed router stopped at 20 shorts to the
# macro grid's Metal5 straps after 64 iterations, where it had stepped the net
# upright on Metal5. A full route keeps Metal5 open over the SRAMs, since its
# nets cross them between the straps.
proc close_srams_to_eco_route {} {
    set block [ord::get_db_block]
    set metal5 [[ord::get_db_tech] findLayer Metal5]
    set obstructions [close_srams_to_global_route]
    set added {}
    foreach obstruction $obstructions {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "Metal4"} continue
        lappend added [odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $added] == 0} { error "no SRAM obstruction to copy onto Metal5" }
    return [concat $obstructions $added]
}
