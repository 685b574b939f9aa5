# Hawarden-EBC partition, release 1.1
include = "signoff/ebc_partition.level.toml"

[vars]
build = "build/part_eco1"

[files]
synth = "build/part_flow/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Release 1.0's routed partition with metal changes only
# The ECO reroutes the nets of the SRAM inputs that read over the cumulative
# antenna ratio, and every cell, fill and tap stays as released.
[frozen]
start = "build/part_flow/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only ECO on release 1.0's routed partition: only the wires of the rerouted nets may change"

# The ECO's own targets: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The release package holds the views that this run's build writes
[[rebuilt]]
committed = "release/ebc_partition/1.1/*.lib"
built = "build/top_eco1/views/*.lib"

[[rebuilt]]
committed = "release/ebc_partition/1.1/ebc_partition.lef"
built = "build/top_eco1/views/ebc_partition.lef"
