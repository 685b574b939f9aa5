# Top power grid

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(PARTITION_LEF)
read_db $::env(FLOORPLAN_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect cells and partitions to the two supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the channel from the two south partitions
set south {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ebc_partition" && [[$inst getBBox] yMin] == 0} {
        lappend south [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
}
set south [lsort -integer $south]
set channel_x0 [expr {[lindex $south 1] / double($dbu)}]
set channel_x1 [expr {[lindex $south 2] / double($dbu)}]
puts [format "pdn: channel from %.2f to %.2f um" $channel_x0 $channel_x1]

# Spine and channel grid
# The spine's TopMetal1 straps continue the partitions' own straps (6 um
# wide, VSS at 30 um and VDD at 90 um from each partition's west edge, pairs
# every 120 um), so that each partition strap runs on through the spine into
# the partition across it. The east pair starts 1,981.44 um east of the west
# pair, which is not a multiple of the pitch, so each pair of columns gets a
# stripe set of its own, cut short of the other.
set part_pitch 120.0
set part_vss 30.0
set part_vdd 90.0
set strap_width 6.0
set west_x [lindex $south 0]
set east_x [lindex $south 2]
set part_width [expr {([lindex $south 1] - $west_x) / double($dbu)}]
set pairs [expr {int(floor(($part_width - $part_vdd - $strap_width / 2.0) / $part_pitch)) + 1}]
set channel_vss [expr {$channel_x0 + 5.4}]
set channel_vdd [expr {$channel_x1 - 5.44}]
define_pdn_grid -name spine -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid spine -layer Metal1 -width 0.44 -followpins
foreach origin [list $west_x $east_x] {
    add_pdn_stripe -grid spine -layer TopMetal1 -width $strap_width -pitch $part_pitch -starts_with GROUND \
        -spacing [expr {$part_vdd - $part_vss - $strap_width}] \
        -offset [expr {$origin / double($dbu) + $part_vss}] -number_of_straps $pairs -extend_to_boundary
}

# Add a narrow pair between them in the spine only
# With one strap a net every 120 um, the Metal1 rails ran up to 60 um to a
# via stack, and the clock buffers between two VDD straps dropped most. A
# VDD strap 30 um east of each partition VSS strap and a VSS strap 30 um east
# of each partition VDD strap halve the longest run.
set inner_width 2.2
foreach origin [list $west_x $east_x] {
    add_pdn_stripe -grid spine -layer TopMetal1 -width $inner_width -pitch $part_pitch -starts_with POWER \
        -spacing [expr {$part_vdd - $part_vss - $inner_width}] \
        -offset [expr {$origin / double($dbu) + $part_vss + 30.0}] -number_of_straps $pairs -extend_to_boundary
}

# Add one pair in the channel, whose rows have no other way up
# It keeps to the channel's edges, 2.4 um from the partitions, so that its
# via stacks stay clear of the clock ports' Metal4 wires in the middle.
add_pdn_stripe -grid spine -layer TopMetal1 -width $strap_width -pitch $part_pitch -starts_with GROUND \
    -spacing [expr {$channel_vdd - $channel_vss - $strap_width}] \
    -offset $channel_vss -number_of_straps 1 -extend_to_boundary
add_pdn_connect -grid spine -layers {Metal1 TopMetal1}
puts [format "pdn: %d strap pairs over each partition column, channel pair at %.2f and %.2f um" \
    $pairs $channel_vss $channel_vdd]

# Join the partitions' TopMetal1 pins and the spine on TopMetal2. The straps
# run the whole width and carry every partition's current to the taps.
set tm2_width 10.0
set tm2_spacing 20.0
set tm2_pitch 60.0
add_pdn_stripe -grid spine -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing \
    -pitch $tm2_pitch -offset 15.0 -extend_to_core_ring
add_pdn_connect -grid spine -layers {TopMetal1 TopMetal2}

# Drop the TopMetal2 straps onto the partitions' supply pins
define_pdn_grid -name partition -macro -cells ebc_partition -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Keep the spine's TopMetal1 straps off the partitions. The blockages are
# removed after pdngen, because the north and south ports route there.
set blockages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ebc_partition"} continue
    set box [$inst getBBox]
    lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal1] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

pdngen

foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}

# Join each spine strap to the partition straps under its ends
# pdngen keeps a stripe one spacing away from a macro's pins, even on the
# same net, and then trims it back to its last via, so every spine strap
# stopped 3 to 7 um short of the partition straps that it continues.
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set overlap [expr {round(4.0 * $dbu)}]
set master [[ord::get_db] findMaster ebc_partition]
set pins {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $top_metal1} {
                lappend pins [list [$mterm getName] [$box xMin] [$box xMax]]
            }
        }
    }
}
set part_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ebc_partition"} { lappend part_boxes [$inst getBBox] }
}
set bridges 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $top_metal1} { lappend straps $box }
        }
    }
    set bridge_wire [odb::dbSWire_create $net ROUTED]
    foreach strap $straps {
        foreach part $part_boxes {
            if {[$strap xMin] < [$part xMin] || [$strap xMax] > [$part xMax]} continue
            set local [list $net_name [expr {[$strap xMin] - [$part xMin]}] [expr {[$strap xMax] - [$part xMin]}]]
            if {[lsearch -exact $pins $local] < 0} continue
            if {[$part yMax] <= [$strap yMin]} {
                odb::dbSBox_create $bridge_wire $top_metal1 [$strap xMin] [expr {[$part yMax] - $overlap}] \
                    [$strap xMax] [expr {[$strap yMin] + $overlap}] STRIPE
                incr bridges
            } elseif {[$part yMin] >= [$strap yMax]} {
                odb::dbSBox_create $bridge_wire $top_metal1 [$strap xMin] [expr {[$strap yMax] - $overlap}] \
                    [$strap xMax] [expr {[$part yMin] + $overlap}] STRIPE
                incr bridges
            }
        }
    }
}
puts "pdn: $bridges strap ends joined to partition straps"

# Check that every supply reaches the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(PDN_ODB)
