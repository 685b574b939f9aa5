# Partition routed-wire extraction

source flow/partition/load.tcl
source flow/partition/extract.tcl
read_db $build/8_route.odb

# Extract the routed wires for the repair stage
# This runs in a session of its own and writes no database. The extractor
# rewrites each net's wire in place, and the detailed router then misreads a
# rewritten wire that turns into a zero-extension end at an SRAM pin or a port
# (DRT-1010), so the repair stage reads these files and never extracts.
extract_corners $build/8_route
puts "eco_extract: wrote $build/8_route.slow.spef"
