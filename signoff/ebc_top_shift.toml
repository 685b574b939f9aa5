# Hawarden-EBC top, static IR drop under scan shift
include = ["signoff/ebc_top.level.toml", "signoff/ebc_top.release.toml"]

# The same shift run and window as the partition's. The partitions' own power
# in shift is added by the shift IR check, from the partition's shift run.
[power]
mode = "shift"
workload = "+test=shift"
from_ns = 1000
to_ns = 10000
