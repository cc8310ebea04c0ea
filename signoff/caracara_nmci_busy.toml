# The top at busy activity: the mixed trace, with each partition at the power
# of its own busiest bench run (signoff/nmci_partition_busy.toml, test=timing).
# A project figure, not a sign-off bar: run it with --only power,ir.
include = ["signoff/caracara_nmci.toml"]
name = "caracara_nmci-busy"

[power]
workload = "test=mixed"
# The partition's power at test=timing, 63.546 mW (run 023)
macro_mw.nmci_partition = 63.546
