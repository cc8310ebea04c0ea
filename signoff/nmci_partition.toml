include = "signoff/nmci_partition.limits.toml"
design = "designs/nmci_partition.json"

# Give every tool four times the default time-out of a design this size. The
# constraint audit at the slow corner times each port on its own, some 13 s a
# port in the partition and 6 s at the top, which takes two to three hours.
patience = 12

[files]
synth = "build/synth/nmci_partition/nmci_partition.v"
def = "build/flow/nmci_partition/final.def"
gds = "build/flow/nmci_partition/final.gds"

# Queue macros: the kit's view, the project's own model
[[macro]]
name = "fakeregfile_64x64"
lef = "build/kit/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/kit/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.sv"]

# Port budgets, derived from the top's one-cycle boundary paths (physical design chapter)
[[timing.port]]
name = ["host_cmd*"]
modes = ["func"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = ["tsv_cmd*"]
modes = ["func"]
output_ns = [0.0, 0.405]

[[timing.port]]
name = ["lane_*", "budget_expire", "ingress_flushed*", "reg_request", "reg_write", "reg_timing", "reg_address*", "reg_wdata*", "reset_n"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["credit_return*", "pc_accepting*", "reg_response", "reg_error", "reg_rdata*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["act_request*"]
modes = ["func"]
output_ns = [0.0, 0.680]

[[timing.port]]
name = ["act_grant*"]
modes = ["func"]
input_ns = [0.030, 0.675]

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["func"]
input_pct = [0, 30]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0, 30]

# The grant keeps its functional minimum delay in scan shift: it leaves the
# top's arbiter register through its grant logic in both modes, and the top's
# timing on this level's views checks the real path (physical design chapter,
# port budgets)
[[timing.port]]
name = ["act_grant*"]
modes = ["shift"]
input_ns = [0.030, 3.0]

# Every other port in scan shift, against the 10 ns shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# Drivers and loads of every port, as at the top
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/nmci_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nmci_partition_shift.sdc"]

# Scan flops and chains are added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
