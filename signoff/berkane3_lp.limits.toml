# BERKANE-NLM three-lane part at lower power: the three-lane limits, outline and throughput, and a
# power goal on the workload that gave the three-lane part's sign-off figure of 132.4 mW
include = "signoff/berkane3.limits.toml"

# The same workload as the three-lane part's figure, over the whole run.
[power]
workload = "+test=workload"

# POWER
# at most 119 mW on that workload at the typical corner, 10% below 132.4 mW, the D-PHY's 9.6 mW
# included
[[goal]]
figure = "power_mw"
max = 119.0
