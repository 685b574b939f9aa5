# Top floorplan

# Read the kit, the partition abstract and the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(PARTITION_LEF)
read_verilog $::env(TOP_NETLIST)
link_design ebc_top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu) / double($::dbu)}] }

# Find the four partitions by their master
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ebc_partition"} {
        lappend partitions [$inst getName]
    }
}
if {[llength $partitions] != 4} {
    error "expected four ebc_partition instances, found [llength $partitions]: $partitions"
}
proc partition {index} {
    foreach name $::partitions {
        if {[regexp "u_part$index\$" $name]} { return $name }
    }
    error "no instance of ebc_partition ends in u_part$index"
}

# Size the die from the partition outline and the spine
set master [$db findMaster ebc_partition]
set part_w [expr {[$master getWidth] / double($dbu)}]
set part_h [expr {[$master getHeight] / double($dbu)}]
set site_w 0.48
set row_h 3.78

# Round the spine up to whole rows, and keep the channel at most 40 um and on
# the site grid so that the east pair's pins stay on the vertical tracks.
set spine [expr {ceil($::env(SPINE_HEIGHT) / $row_h) * $row_h}]
set east_x [expr {floor(($part_w + 40.0) / $site_w) * $site_w}]
set channel [expr {$east_x - $part_w}]
set north_y [expr {$part_h + $spine}]
set die_w [um [expr {$east_x + $part_w}]]
set die_h [um [expr {$north_y + $part_h}]]
puts [format "floorplan: partition %.2f x %.2f um, channel %.2f um, spine %.2f um" \
    $part_w $part_h $channel $spine]
puts [format "floorplan: die %.2f x %.2f um" $die_w $die_h]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list 0 0 $die_w $die_h]

# Put the lower metals' tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the south pair as drawn and the north pair mirrored
place_macro -macro_name [partition 0] -location [list 0 0] -orientation R0 -exact
place_macro -macro_name [partition 1] -location [list $east_x 0] -orientation R0 -exact
place_macro -macro_name [partition 2] -location [list 0 [um $north_y]] -orientation MX -exact
place_macro -macro_name [partition 3] -location [list $east_x [um $north_y]] -orientation MX -exact
foreach name $partitions {
    [$block findInst $name] setPlacementStatus FIRM
}

# Remove rows under the partitions
cut_rows -halo_width_x 2 -halo_width_y 2

# Remove the channels' rows
# The north and south ports reach the spine on TopMetal1 straight over the
# partitions, where no layer runs east to west. Cells placed in the channels
# near those ports pulled their nets sideways over the partitions (11,081
# Metal5 overflows at global route), and a soft blockage kept neither the
# placer nor the legalizer out. The spine holds every cell of the top,
# except for the clock's repeaters in the south channel, whose rows stay
# under a blockage.
set spine_y0 [expr {round($part_h * $dbu)}]
set spine_y1 [expr {round($north_y * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $spine_y1} {
        odb::dbRow_destroy $row
    }
}
odb::dbBlockage_create $block [expr {round($part_w * $dbu)}] 0 [expr {round($east_x * $dbu)}] $spine_y0
set row_count [llength [$block getRows]]
puts "floorplan: $row_count rows in the spine and the south channel"

# Block the partitions for the top's cells, and Metal5 over them
# The partition's abstract leaves Metal5 open (see the views), so that the
# global router keeps every TopMetal1 track over the partitions.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach name $partitions {
    set box [[$block findInst $name] getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Collect the ports of each interface
proc ports {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] eq "SIGNAL" && [regexp "^($pattern)" $name]} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}
set west_ports [ports {vox_}]
set east_ports [ports {blk_}]
set dma_ports [ports {dma_}]
set axi_ports [ports {axi_}]
set clock_ports [ports {core_clk$|cfg_clk$|rst_n$|cfg_rst_n$}]
set tap_ports [ports {tck$|tms$|tdi$|tdo$|trst_n$}]
set scan_ports [concat [ports {test_mode$|scan_en$}] [ports {scan_phase}] [ports {scan_in}] [ports {scan_out}]]

# Find the TopMetal1 tracks that are clear of the partitions' supply straps.
# Pins go on every fourth track. The global router halves TopMetal1 over the
# partitions, where Metal5 is obstructed below it, which leaves one wire in
# each 7.2 um gcell there. At every other track, two ports often shared one
# gcell and their nets overflowed sideways across the partition.
set tm1_pitch 9.12
set tm1_offset 1.46
set tm1_width 1.64
set tm1_spacing 1.64
set straps {}
foreach name $partitions {
    set inst [$block findInst $name]
    set origin_x [expr {[[$inst getBBox] xMin] / double($dbu)}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
                lappend straps [list [expr {$origin_x + [$box xMin] / double($dbu)}] \
                                     [expr {$origin_x + [$box xMax] / double($dbu)}]]
            }
        }
    }
}

# Add the spine's narrow supply straps, 30 um east of each partition strap
# A port on such a strap's column had to step aside where its wire left the
# partition's slot into the spine, and tck's step broke the TopMetal1 spacing
# to the strap's end and to the slot's edge.
set narrow_offset 30.0
set narrow_width 2.2
foreach strap $straps {
    set x [expr {[lindex $strap 0] + $narrow_offset}]
    lappend straps [list $x [expr {$x + $narrow_width}]]
}
# A port also keeps out of the global router's gcell columns (7.2 um, 15
# Metal2 tracks) that a strap touches, because the router closes those
# columns and a port in one had to leave it sideways over the partition.
set gcell 7.2
proc clear_tracks {x_from x_to} {
    set tracks {}
    set clearance [expr {$::tm1_spacing + $::tm1_width / 2.0}]
    set k [expr {int(ceil(($x_from - $::tm1_offset) / $::tm1_pitch))}]
    for {set x [expr {$::tm1_offset + $k * $::tm1_pitch}]} {$x <= $x_to} {set x [expr {$x + $::tm1_pitch}]} {
        set free 1
        set column [expr {int(floor($x / $::gcell))}]
        foreach strap $::straps {
            set first [expr {int(floor([lindex $strap 0] / $::gcell))}]
            set last [expr {int(floor([lindex $strap 1] / $::gcell))}]
            if {($x > [lindex $strap 0] - $clearance && $x < [lindex $strap 1] + $clearance) ||
                ($column >= $first && $column <= $last)} {
                set free 0
                break
            }
        }
        if {$free} { lappend tracks [um $x] }
    }
    return $tracks
}

# Place a group on TopMetal1 along the north or south edge, from a start
# point towards the east (1) or the west (-1)
proc place_top_metal {names edge start direction} {
    set count [llength $names]
    set reach [expr {$start + $direction * 4.0 * $count * $::tm1_pitch}]
    set tracks [clear_tracks [expr {min($start, $reach)}] [expr {max($start, $reach)}]]
    if {$direction < 0} { set tracks [lreverse $tracks] }
    if {[llength $tracks] < $count} {
        error "too few clear TopMetal1 tracks from x = $start for $count ports"
    }
    set tracks [lrange $tracks 0 [expr {$count - 1}]]
    if {$direction < 0} { set tracks [lreverse $tracks] }
    set y [expr {$edge eq "north" ? $::die_h - 1.0 : 1.0}]
    foreach name $names x $tracks {
        place_pin -pin_name $name -layer TopMetal1 -location [list $x $y] \
            -pin_size [list $::tm1_width 2.0] -force_to_die_boundary
    }
    puts [format "floorplan: %d ports on the %s edge from %.2f to %.2f um" \
        $count $edge [lindex $tracks 0] [lindex $tracks end]]
}

# Place a group on Metal3 along the west or east edge, centred in the spine
proc place_side {names edge} {
    set count [llength $names]
    set step [expr {floor($::spine / ($count + 1) / 0.42) * 0.42}]
    if {$step < 0.84} { error "the spine is too short for $count ports on the $edge edge" }
    set y [expr {round(($::part_h + ($::spine - ($count - 1) * $step) / 2.0) / 0.42) * 0.42}]
    set x [expr {$edge eq "west" ? 0.6 : $::die_w - 0.6}]
    foreach name $names {
        place_pin -pin_name $name -layer Metal3 -location [list $x [um $y]] \
            -pin_size [list 1.2 0.2] -force_to_die_boundary
        set y [expr {$y + $step}]
    }
}

# Place voxel in and blocked-edge out at the spine
place_side $west_ports west
place_side $east_ports east

# Put a group's single-bit handshake ports between the halves of its buses
# AXI's readies follow its valids through logic (7.8 ns of budget at each
# end leaves 1.76 ns), and in name order axi_wvalid sat 1.2 mm from the
# logic's centre (-1.6 ns at global route).
proc centre_controls {names} {
    set buses {}
    set controls {}
    foreach name $names {
        if {[string match {*\[*} $name]} { lappend buses $name } else { lappend controls $name }
    }
    set half [expr {[llength $buses] / 2}]
    return [concat [lrange $buses 0 [expr {$half - 1}]] $controls [lrange $buses $half end]]
}

# Keep the north and south ports 100 um from the channel
# The router took the nets of ports beside the channel into it, where they
# met with jogs on TopMetal1 near the die's edge, and left 14 shorts between
# them and the channel's supply straps.
set channel_clearance 100.0

# Place load west and AXI east of the channel on the north edge
place_top_metal [centre_controls $dma_ports] north [expr {$part_w - $channel_clearance}] -1
place_top_metal [centre_controls $axi_ports] north [expr {$east_x + $channel_clearance}] 1

# Place clocks and resets in the south channel on Metal4
set x [expr {$part_w + $channel / 2.0 - 1.5 * 4.8}]
foreach name $clock_ports {
    place_pin -pin_name $name -layer Metal4 -location [list [um [expr {round($x / 0.48) * 0.48}]] 0.6] \
        -pin_size [list 0.2 1.2] -force_to_die_boundary
    set x [expr {$x + 4.8}]
}

# Place the TAP and scan ports on the south edge near the pins they join
# Each wire runs straight north over a partition to the spine, so a port
# takes the free track nearest the mean x of the partition pins on its net,
# or nearest the channel when it joins only the top's cells. Placed in name
# order, partition 0's scan outputs reached ports over partition 1, and their
# wires ran east along the south edge (1,580 overflows at global route).
# These ports also keep 300 um from the south channel. Repair put buffers
# of ports within about 200 um of it into the channel's rows, and such a net
# has to reach the channel through the spine. With 100 um, the repair
# stage's last route ran scan_in[2] and scan_in[3] across partitions 1 and 0
# instead (18 shorts). Buffers of four ports 300 to 380 um away still landed
# in the channel, and their nets were routed through the spine.
set south_clearance 300.0
set channel_x [expr {$part_w + $channel / 2.0}]
set free_tracks [concat [clear_tracks 20.0 [expr {$part_w - $south_clearance}]] \
                        [clear_tracks [expr {$east_x + $south_clearance}] [expr {$die_w - 20.0}]]]
set wanted {}
foreach name [concat $tap_ports $scan_ports] {
    set total 0.0
    set count 0
    foreach pin [[[$block findBTerm $name] getNet] getITerms] {
        if {[[[$pin getInst] getMaster] getName] ne "ebc_partition"} continue
        lassign [$pin getAvgXY] found x y
        set total [expr {$total + double($x) / $dbu}]
        incr count
    }
    lappend wanted [list $name [expr {$count ? $total / $count : $channel_x}]]
}
set used {}
foreach entry [lsort -real -index 1 $wanted] {
    lassign $entry name target
    set best -1
    foreach x $free_tracks {
        if {[dict exists $used $x]} continue
        if {$best < 0 || abs($x - $target) < abs($best - $target)} {
            set best $x
        }
    }
    if {$best < 0} {
        error "no free TopMetal1 track left on the south edge for $name"
    }
    dict set used $best $name
    place_pin -pin_name $name -layer TopMetal1 -location [list $best 1.0] \
        -pin_size [list $tm1_width 2.0] -force_to_die_boundary
}
puts [format "floorplan: %d TAP and scan ports on the south edge, %d tracks free" \
    [llength $wanted] [llength $free_tracks]]

# Check that every port is placed
foreach bterm [$block getBTerms] {
    set pins [$bterm getBPins]
    if {[$bterm getSigType] ni {POWER GROUND} && [llength $pins] == 0} {
        error "port [$bterm getName] has no pin"
    }
}
puts "floorplan: [llength [$block getBTerms]] ports placed"

# Block TopMetal1 over the partitions except for the port tracks
# Each north or south port's wire runs straight over a partition in a slot
# of its own. Between the slots and the partition's supply straps the layer
# is obstructed, so that neither router can step a wire sideways across the
# straps or another port's wire. The straps themselves are partition pins,
# which both routers see. A slot spans the port's whole gcell column and at
# least the spacing beside its wire: slots one wire wide left the global
# router no track in the column, and 6,503 Metal5 overflows sent the ports
# sideways over the partitions.
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set slot_half [expr {round(($tm1_width / 2.0 + $tm1_spacing) * $dbu)}]
set column [expr {round($gcell * $dbu)}]
set margin [expr {round(0.1 * $dbu)}]
set slot_count 0
set obstruction_count 0
foreach name $partitions {
    set box [[$block findInst $name] getBBox]
    set open {}
    foreach strap $straps {
        lassign $strap x0 x1
        set x0 [expr {round($x0 * $dbu)}]
        set x1 [expr {round($x1 * $dbu)}]
        if {$x1 > [$box xMin] && $x0 < [$box xMax]} { lappend open [list $x0 $x1] }
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                if {[$shape getTechLayer] ne $top_metal1} continue
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                    set left [expr {($x / $column) * $column}]
                    lappend open [list [expr {min($left - $margin, $x - $slot_half)}] \
                                       [expr {max($left + $column + $margin, $x + $slot_half)}]]
                    incr slot_count
                }
            }
        }
    }
    set x [$box xMin]
    foreach span [lsort -integer -index 0 $open] {
        lassign $span x0 x1
        if {$x0 > $x} {
            odb::dbObstruction_create $block $top_metal1 $x [$box yMin] $x0 [$box yMax]
            incr obstruction_count
        }
        set x [expr {max($x, $x1)}]
    }
    if {$x < [$box xMax]} {
        odb::dbObstruction_create $block $top_metal1 $x [$box yMin] [$box xMax] [$box yMax]
        incr obstruction_count
    }
}
puts "floorplan: $slot_count TopMetal1 port slots, $obstruction_count TopMetal1 obstructions over the partitions"

# Replace the phase flops by scan flops
# Only the flops behind the four group gates and the AXI domain are replaced,
# so that the TAP, the phase counter and the core reset synchronizer stay
# plain. scan_replace takes every flop, and swapMaster refuses a master with
# more pins, so each flop is made again under its own name. Until the chains
# are stitched, a scan flop takes its own Q as scan data. The scan enable is
# the clock unit's register that samples scan_en at the phase wrap.
source [file join [file dirname [info script]] phases.tcl]
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set enable_flops [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] {u_clock_unit.shift_enable*}]
if {[llength $enable_flops] != 1} {
    error "floorplan: expected one shift enable register, found [llength $enable_flops]: $enable_flops"
}
set scan_enable [[[$block findInst [lindex $enable_flops 0]] findITerm Q] getNet]
set replaced 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst findITerm CLK] eq "NULL" || $master in {sg13g2_lgcp_1 ebc_partition}} continue
    if {$master ne "sg13g2_dfrbpq_1"} {
        error "floorplan: [$inst getName] is a $master, which has no scan twin here"
    }
    if {[shift_phase $inst] < 0} {
        incr kept
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK RESET_B Q} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm SCD] connect [[$flop findITerm Q] getNet]
    incr replaced
}
puts "floorplan: $replaced scan flops, $kept flops outside the phases"

write_db $::env(FLOORPLAN_ODB)
