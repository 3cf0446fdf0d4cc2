# sign-off's power check over the workload run's first picture (96 received macroblocks), from the
# first macroblock start to the picture's interrupt, as scripts/enable_groups.py measures them
include = "signoff/conceal_deblock.toml"

[power]
from_ns = 3099.0
to_ns = 135322.0

# release 1.1: 25% below release 1.0's 147.8 mW over the same window
[[goal]]
figure = "power_mw"
max = 110.85
