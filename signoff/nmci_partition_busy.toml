# The partition at busy activity: the bench run with the most host and micro-op
# traffic at the TSV port (scripts/busy_run.py ranks them). A project figure,
# not a sign-off bar: run it with --only power,ir.
include = ["signoff/nmci_partition.toml"]
name = "nmci_partition-busy"

[power]
workload = "test=timing"
