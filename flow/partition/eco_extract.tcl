# Partition routed-wire extraction

source flow/partition/load.tcl
source flow/partition/extract.tcl
# The stage to extract is 8_route unless EXTRACT_STAGE names another.
set stage 8_route
if {[info exists ::env(EXTRACT_STAGE)]} {
    set stage $::env(EXTRACT_STAGE)
}
read_db $build/$stage.odb

# Extract the routed wires for a repair stage
# This runs in a session of its own and writes no database. The extractor
# rewrites each net's wire in place, and the detailed router then misreads a
# rewritten wire that turns into a zero-extension end at an SRAM pin or a port
# (DRT-1010), so the repair stages read these files and never extracts.
extract_corners $build/$stage
puts "eco_extract: wrote $build/$stage.slow.spef"
