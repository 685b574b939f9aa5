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

# Spine and channel grid: Metal1 rails, TopMetal1 straps, TopMetal2 straps.
# The TopMetal1 pitch is chosen so that one pair of straps falls inside
# each channel, because the channel rows have no other way up.
set tm1_width 2.2
set tm1_spacing 8.0
set tm1_pitch 75.6
set pair_x [expr {($channel_x0 + $channel_x1) / 2.0 - $tm1_width - $tm1_spacing / 2.0}]
set tm1_offset [expr {fmod($pair_x, $tm1_pitch)}]
define_pdn_grid -name spine -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid spine -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid spine -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
    -pitch $tm1_pitch -offset $tm1_offset -extend_to_core_ring
add_pdn_connect -grid spine -layers {Metal1 TopMetal1}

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

# Check that every supply reaches the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(PDN_ODB)
