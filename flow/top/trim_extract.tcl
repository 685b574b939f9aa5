# Top routed-wire extraction of the sized database, for the clock trim

source flow/top/load.tcl
source flow/partition/extract.tcl
read_db $build/9_size.odb

# Extract in a session of its own, as for the sizing stage: the extractor
# rewrites each net's wire in place, which the detailed router then misreads
# where a wire ends at a partition pin or a port (DRT-1010).
extract_corners $build/9_size
puts "trim_extract: wrote $build/9_size.slow.spef"
