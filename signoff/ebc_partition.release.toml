# Hawarden-EBC partition, release 2.0 build

[vars]
build = "build/part_flow"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# The release package holds the views that this run's build writes
[[rebuilt]]
committed = "release/ebc_partition/2.1/*.lib"
built = "build/top_flow/views/*.lib"

[[rebuilt]]
committed = "release/ebc_partition/2.1/ebc_partition.lef"
built = "build/top_flow/views/ebc_partition.lef"
