include = ["signoff/caracara_nmci.limits.toml", "signoff/caracara_nmci.power.toml"]
design = "designs/caracara_nmci.json"

# Give every tool four times the default time-out of a design this size. The
# constraint audit at the slow corner times each port on its own, some 13 s a
# port in the partition and 6 s at the top, which takes two to three hours.
patience = 12

[files]
synth = "build/synth/caracara_nmci/caracara_nmci.v"
def = "build/flow/caracara_nmci/final.def"
gds = "build/flow/caracara_nmci/final.gds"

# Link FIFO and queue macros: the kit's view, the project's own model
[[macro]]
name = "fakeregfile_64x64"
lef = "build/kit/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/kit/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.sv"]

# The hardened partition, placed four times
[[macro]]
name = "nmci_partition"
lef = "build/flow/nmci_partition/views/nmci_partition.lef"
gds = "build/flow/nmci_partition/final.gds"
lib = { slow = "build/flow/nmci_partition/views/nmci_partition_slow.lib", fast = "build/flow/nmci_partition/views/nmci_partition_fast.lib", typical = "build/flow/nmci_partition/views/nmci_partition_typical.lib" }

# Scan ports in functional mode, against the shift clock's share
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0, 30]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0, 30]

# HTRANS[0] tells SEQ from NONSEQ, which a slave of single words treats alike
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a slave of single 32-bit registers treats SEQ and NONSEQ transfers alike, so only HTRANS[1] is read"

[[mode]]
name = "func"
sdc = ["constraints/caracara_nmci_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/caracara_nmci_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Asynchronous inputs and the AHB handshake
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset passes a two-flop synchronizer and is then used synchronously"

# Register handshake between hclk and ck
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request_toggle", "u_register_access.acknowledge_toggle"]
reason = "each toggle of the register handshake passes a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_address", "u_ahb_slave.request_write", "u_ahb_slave.request_wdata"]
reason = "the access's address, direction and data are held from the request toggle until the acknowledge returns, and the ck side takes them only on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_register_access.response_data", "u_register_access.response_error"]
reason = "the response is held from the acknowledge toggle until the next request, and the hclk side takes it only on the synchronized acknowledge toggle"
