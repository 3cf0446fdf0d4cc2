# sign-off's power check of revision A1 over the workload run's first picture (96 received
# macroblocks), the same window as for A0 (signoff/conceal_deblock_received.toml)
include = "signoff/conceal_deblock_a1.toml"

[power]
from_ns = 3099.0
to_ns = 135322.0

# release 1.1: 25% below release 1.0's 147.8 mW over the same window
[[goal]]
figure = "power_mw"
max = 110.85
