# Top static IR drop

# Partitions enter as their own power, which their timing views do not
# carry. The top's cells take the workload's activity only in sign-off, so
# here they run at a flat activity, and the figures serve to compare grids.
set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set net_name $::env(IR_NET)
set partition_watts [expr {$::env(IR_PARTITION_MW) / 1000.0}]
puts "ir_map: $net_name on $::env(IR_ODB), $::env(IR_PARTITION_MW) mW a partition"

# Read the database at the typical corner
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(PARTITION_LEF)
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $views/ebc_partition_typ.lib
read_db $::env(IR_ODB)
read_sdc flow/top/ebc_top.func.sdc
set_power_activity -global -activity 0.1
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]

# Set the rails and the partitions' power
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
set partitions 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ebc_partition"} {
        psm::set_inst_power $inst [sta::cmd_scene] $partition_watts
        incr partitions
    }
}
if {$partitions != 4} {
    error "ir_map: found $partitions partitions, expected 4"
}

# Feed the net at the chip's taps
# IR_TAPS lists each tap's centre in um, on one of the net's TopMetal2
# straps, and each tap is a 10 um square there.
set top_metal2 [$tech findLayer TopMetal2]
set dbu [$block getDbUnitsPerMicron]
if {![info exists ::env(IR_TAPS)] || [llength $::env(IR_TAPS)] < 2 || [llength $::env(IR_TAPS)] % 2} {
    error "ir_map: IR_TAPS must list x and y in um for each tap"
}
set taps {}
foreach {x y} $::env(IR_TAPS) {
    lappend taps [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
    set port [odb::dbBTerm_create $net $net_name]
}
foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $port]
set half [expr {5 * $dbu}]
foreach {x y} $taps {
    odb::dbBox_create $pin $top_metal2 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    puts [format "ir_map: tap at %.2f %.2f um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
$pin setPlacementStatus FIRM

# Solve and write each pin's voltage
analyze_power_grid -net $net_name -voltage_file $::env(IR_VOLTAGES)
puts "ir_map: wrote $::env(IR_VOLTAGES)"
