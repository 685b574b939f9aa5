# Partition timing view and abstract

# Each corner is written in a session of its own. With several corners
# loaded, write_timing_model gives every view the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set platform $::env(PLATFORM_DIR)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set views $::env(VIEWS_DIR)
file mkdir $views
puts "views: $corner corner from $::env(PARTITION_ODB)"

# Read the placed partition
read_db $::env(PARTITION_ODB)
switch $corner {
    slow {
        read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
    }
    typ {
        read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
        read_liberty $platform/lib/${sram}_typ_1p20V_25C.lib
    }
    fast {
        read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        read_liberty $platform/lib/${sram}_fast_1p32V_m55C.lib
    }
    default {
        error "unknown corner $corner"
    }
}

# Copy the partition's constraints without a driving cell on clk
# write_timing_model counts the clock port's driver into every arc, which
# would make the top read hold from the block about 25 ps too well.
set input [open $::env(PARTITION_SDC)]
set text [read $input]
close $input
set count [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]} $text \
    {\1[delete_from_list [all_inputs] [get_ports clk]]} text]
if {$count != 1} {
    error "expected one set_driving_cell on all inputs in $::env(PARTITION_SDC), found $count"
}
set view_sdc $views/ebc_partition_$corner.sdc
set output [open $view_sdc w]
puts -nonewline $output $text
close $output

# Propagate the partition's own tree once it has one
# The view's clock_tree_path arcs then carry the insertion delay from clk to
# the partition's flops and SRAMs, which the top's tree is balanced against.
set tree_buffers [llength [get_cells -quiet clkbuf_*]]
set ::clock_tree_built [expr {$tree_buffers > 0}]
puts "views: $tree_buffers clock tree buffers in the partition"
read_sdc $view_sdc

# Read the extracted wires of a routed partition, else estimate them
set spef [file rootname $::env(PARTITION_ODB)].$corner.spef
source $platform/setRC.tcl
if {[file exists $spef]} {
    puts "views: reading $spef"
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Leave the source latency out of the model
set_clock_latency -source 0 [all_clocks]

# Write the view, and the abstract from the slow session
write_timing_model -library_name ebc_partition_$corner $views/ebc_partition_$corner.lib

# Fold the derates into the inputs' setup and hold
# write_timing_model leaves the constraints' derates out, and the top derates
# only the view's delay arcs, so each input's constraint would be short by the
# derates on the partition's own tree and data path (flow/model_derate.tcl).
source flow/model_derate.tcl
fold_input_derates $views/ebc_partition_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/ebc_partition.lef

    # Clear TopMetal1 in the abstract's obstructions
    # The partition routes signals on Metal1 to Metal5 and has only its supply
    # straps on TopMetal1, which the abstract keeps as pins. Bloating blocks
    # the whole layer, which leaves the top's north and south ports no way
    # across the partitions but the 40 um channel.
    set input [open $views/ebc_partition.lef]
    set text [read $input]
    close $input
    set count [regsub {(\n\s*OBS\s*\n(?:.*\n)*?)\s*LAYER TopMetal1 ;\n\s*RECT[^;]*;\n} $text {\1} text]
    if {$count != 1} {
        error "expected one TopMetal1 obstruction in the partition abstract, found $count"
    }

    # Move the Metal5 obstruction out of the abstract
    # The global router halves the layer above a block's obstruction, which
    # left TopMetal1 one track a gcell over the partitions, and the north and
    # south ports' nets stepped sideways over the partitions wherever a
    # column was taken. The top's floorplan blocks Metal5 over each
    # partition instead, as a routing obstruction of its own.
    set count [regsub {(\n\s*OBS\s*\n(?:.*\n)*?)\s*LAYER Metal5 ;\n\s*RECT[^;]*;\n} $text {\1} text]
    if {$count != 1} {
        error "expected one Metal5 obstruction in the partition abstract, found $count"
    }

    # Clip the obstructions to the outline
    # The partition's TopMetal1 straps end up to 0.63 um past its edges, and
    # the bloated obstructions follow them on Metal1 to Metal5. Past the spine
    # edge they covered the pins' only way out, and the router found no access
    # point for u_part0/bist_addr[0] (DRT-0073).
    regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> size_x size_y
    set clipped [regsub -all {RECT  0 -[0-9.]+ ([0-9.]+) [0-9.]+ ;} $text "RECT  0 0 \\1 $size_y ;" text]
    puts "views: clipped $clipped obstructions to $size_x x $size_y um"

    # Add the supply shapes that reach past the outline
    # The partition's edge rails and the via stacks that join them to its
    # straps end up to 0.31 um past its north and south edges. Clipped away,
    # they let a top Metal5 wire run 0.01 um from one. Each such shape goes
    # back as an obstruction of its own layers above Metal1, where the edge
    # rail is the spine's first rail, of the same net.
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set outline [$block getDieArea]
    set overhangs [dict create]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box xMin] >= [$outline xMin] && [$box yMin] >= [$outline yMin] &&
                    [$box xMax] <= [$outline xMax] && [$box yMax] <= [$outline yMax]} continue
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set layers [list [$via getBottomLayer] [$via getTopLayer]]
                } else {
                    set layers [list [$box getTechLayer]]
                }
                foreach layer $layers {
                    set name [$layer getName]
                    if {$name ni {Metal2 Metal3 Metal4 Metal5}} continue
                    dict lappend overhangs $name [format "     RECT  %.3f %.3f %.3f %.3f ;" \
                        [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
                        [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
                }
            }
        }
    }
    set lines {}
    dict for {name rects} $overhangs {
        lappend lines "    LAYER $name ;" {*}[lsort -unique $rects]
    }
    if {[llength $lines]} {
        set count [regsub {\n(\s*)OBS\s*\n} $text "\n\\1OBS\n[join $lines \n]\n" text]
        if {$count != 1} {
            error "expected one OBS section in the partition abstract, found $count"
        }
    }
    puts "views: [expr {[llength $lines] - [dict size $overhangs]}] supply shapes past the outline kept as obstructions"

    set output [open $views/ebc_partition.lef w]
    puts -nonewline $output $text
    close $output
}
puts "views: wrote $views/ebc_partition_$corner.lib"
