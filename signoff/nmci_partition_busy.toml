include = ["signoff/nmci_partition.toml"]
name = "nmci_partition-busy"

[power]
workload = "test=timing"
