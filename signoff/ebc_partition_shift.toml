# Hawarden-EBC partition, static IR drop under scan shift
include = ["signoff/ebc_partition.level.toml", "signoff/ebc_partition.release.toml"]

# The testbench's shift run puts alternating data on every chain from core
# cycle 50 to cycle 1,250 (0.43 us to 10.9 us, plus the reset before the count
# starts). The window keeps the power to the shift itself, clear of the set-up
# before it and the reset after it.
[power]
mode = "shift"
workload = "+test=shift"
from_ns = 1000
to_ns = 10000
