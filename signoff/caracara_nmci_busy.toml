include = ["signoff/caracara_nmci.toml"]
name = "caracara_nmci-busy"

[power]
workload = "test=mixed"
macro_mw.nmci_partition = 100.0
