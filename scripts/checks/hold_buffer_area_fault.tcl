# Hold buffer fault: rename cells as hold buffers

set source $::env(FAULT_ODB)
set target $::env(FAULT_OUT)
read_db $source
set block [ord::get_db_block]

# Give the flow's hold names to the first cells until they hold 15% of the area
# Every other cell takes the post-repair stage's name, so that a check that
# counts only one of the two names reads about 7.5% and passes.
set total 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set total [expr {$total + $area}]
    lappend cells [list $inst $area]
}
set renamed 0
set held 0.0
foreach entry $cells {
    lassign $entry inst area
    if {$held >= 0.15 * $total} break
    set prefix [expr {$renamed % 2 ? "fix_hold" : "hold"}]
    $inst rename $prefix[expr {900000 + $renamed}]
    incr renamed
    set held [expr {$held + $area}]
}
file mkdir [file dirname $target]
write_db $target
puts "hold_buffer_area fault: renamed $renamed cells, [format %.1f [expr {100 * $held / $total}]]% of the area, into $target"
