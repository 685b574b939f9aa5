# Hawarden-EBC top, release 2.0
include = ["signoff/ebc_top.level.toml", "signoff/ebc_top.release.toml"]

# Functional power is taken inside the workload run's sustained frame, from
# 100 cycles after its first beat to its frame-end beat, and not over the
# index load before it or the drain after it
[power]
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"
