# Reset tree by placement

# Sort loads into tiles of the core
proc reset_tiles {loads columns rows} {
    set die [[ord::get_db_block] getDieArea]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {double([$die xMax] - [$die xMin]) / $units / $columns}]
    set height [expr {double([$die yMax] - [$die yMin]) / $units / $rows}]
    set tiles [dict create]
    foreach load $loads {
        lassign $load name x y
        set column [expr {min($columns - 1, int($x / $width))}]
        set row [expr {min($rows - 1, int($y / $height))}]
        dict lappend tiles "$column $row" $load
    }
    return $tiles
}

# Give a pin with its location in microns
proc load_location {instance pin} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set location [$instance getLocation]
    return [list [$instance getName]/$pin [expr {[lindex $location 0] / double($units)}] [expr {[lindex $location 1] / double($units)}]]
}

# Drive each tile from a buffer at its centroid
proc drive_tiles {net_name loads columns rows cell prefix} {
    set drivers {}
    dict for {tile members} [reset_tiles $loads $columns $rows] {
        set x 0.0
        set y 0.0
        foreach member $members {
            set x [expr {$x + [lindex $member 1]}]
            set y [expr {$y + [lindex $member 2]}]
        }
        set count [llength $members]
        set buffer [insert_buffer -buffer_cell $cell -net $net_name -load_pins [lmap member $members {lindex $member 0}] \
                        -location [list [expr {$x / $count}] [expr {$y / $count}]] -buffer_name ${prefix}_[llength $drivers]]
        lappend drivers [load_location [sta::sta_to_db_inst $buffer] A]
    }
    return $drivers
}

# Build the reset stage's tree
# Left alone, repair_design buffers the reset stage's net of 3,500 clear pins with chains
# of small buffers, about 4 ns deep, and the clear paths into the SRAMs then
# miss. The clear pins are cut into tiles of the core, each driven by an
# sg13g2_buf_8 at its pins' centroid, and the leaves into columns, each
# driven by an sg13g2_buf_16, so the tree is two buffers deep before repair.
proc build_reset_tree {} {
    # Find the net of the clear pins
    set nets [dict create]
    foreach pin [get_pins -quiet [get_fanout -from [get_pins reset_stage*/Q] -endpoints_only -flat] -filter "lib_pin_name == RESET_B"] {
        dict incr nets [get_full_name [get_nets -of_objects $pin]]
    }
    if {[dict size $nets] != 1} { error "the clears sit on [dict size $nets] nets, not one" }
    set net_name [lindex [dict keys $nets] 0]
    set loads {}
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [load_location [$iterm getInst] [[$iterm getMTerm] getName]] }
    }
    puts "reset tree: $net_name drives [llength $loads] clear pins"

    # Drive tiles of clear pins, then columns of leaves
    set leaves [drive_tiles $net_name $loads 8 4 sg13g2_buf_8 reset_leaf]
    set branches [drive_tiles $net_name $leaves 4 1 sg13g2_buf_16 reset_branch]
    puts "reset tree: [llength $leaves] leaves under [llength $branches] branches"
}
