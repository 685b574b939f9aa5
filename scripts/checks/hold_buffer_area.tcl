# Hold buffer area of one level's database

set odb $::env(CHECK_ODB)
set level $::env(CHECK_LEVEL)
puts "hold_buffer_area: $level: reading $odb"
read_db $odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Sort the instances
# Macros (SRAMs, partitions) and cells with no signal pin (fill, decap, tap)
# stay out of the base. repair_timing -hold and the partition's repair stage
# name their hold cells holdN, and the partition's post-repair stage fix_holdN.
set cells 0
set cell_area 0.0
set buffers 0
set buffer_area 0.0
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set signals 0
    foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
    if {!$signals} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {(^|/)(fix_)?hold[0-9]+$} [$inst getName]]} {
        incr buffers
        set buffer_area [expr {$buffer_area + $area}]
        dict incr masters [$master getName]
    }
}
dict for {name count} $masters { puts "  $count $name" }
if {!$cells} { error "$odb holds no standard cell" }
puts [format "RESULT %s cells %d cell_area %.2f hold_buffers %d hold_area %.2f" $level $cells $cell_area $buffers $buffer_area]
