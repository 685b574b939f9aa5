# Hand-off extraction of the routed top

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/partition/extract.tcl

# Read the routed database
if {![file readable $::env(HANDOFF_ODB)]} { error "missing input $::env(HANDOFF_ODB)" }
puts "handoff: $level: reading $::env(HANDOFF_ODB)"
read_db $::env(HANDOFF_ODB)

# Extract each corner as the flow does
# The extractor rewrites the routed wires in place, so this session writes no
# database.
define_corners slow fast
foreach {corner kit_corner} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$kit_corner.lib
    read_liberty -corner $corner $::env(HANDOFF_PARTITION_VIEWS)/ebc_partition_free_$corner.lib
}
extract_corners $out/$level
foreach corner {slow typ fast} { puts "handoff: wrote $out/$level.$corner.spef" }
