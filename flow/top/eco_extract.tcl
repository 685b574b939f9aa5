# Top routed-wire extraction

source flow/top/load.tcl
source flow/partition/extract.tcl
read_db $build/9_eco.odb

# Extract the routed wires for the sizing stage
# This runs in a session of its own and writes no database, because the
# extractor rewrites each net's wire in place and the detailed router then
# misreads a rewritten wire that ends at a partition pin or a port (DRT-1010).
extract_corners $build/9_eco
puts "eco_extract: wrote $build/9_eco.slow.spef"
