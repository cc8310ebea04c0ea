# nmci_partition layout settings

export DESIGN_NAME = nmci_partition
export DESIGN_NICKNAME = nmci_partition
export PLATFORM = asap7

# Netlist and constraints
export FLOW_SDC = $(PROJECT_ROOT)/constraints/nmci_partition_func.sdc
export SDC_FILE = $(FLOW_SDC)
export SCAN_ENABLE_FREE = 1

# Cells, macros and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_NAME = fakeregfile_64x64
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(MACRO_NAME).lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The core holds two columns of eight queue macros (28 um) with 2 um between
# them and 5.4 um at each end, and is as wide as 62% utilization needs, scan
# flops and taps included. 'make report-outline' derives both from the netlist.
export CORE_ROWS = 922
export CORE_WIDTH = 105.408
export CORE_MARGIN = 1.08
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) $(shell echo "$(CORE_MARGIN) + $(CORE_WIDTH)" | bc) $(shell echo "$(CORE_MARGIN) + $(CORE_ROWS) * 0.27" | bc)
export DIE_AREA = 0 0 $(shell echo "2 * $(CORE_MARGIN) + $(CORE_WIDTH)" | bc) $(shell echo "2 * $(CORE_MARGIN) + $(CORE_ROWS) * 0.27" | bc)
export MACRO_GAP = 2
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 2
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/scripts/partition_pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/partition_macros.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_replace.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/partition_grid.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/post_global_place.tcl
export SCAN_CHAINS = 8
export SCAN_THREAD = 0
export SCAN_SYNC_PATTERN = stage1

# Clock tree and repair
# Build the tree of BUFx12 and BUFx8 in RVT. Its wires are estimated on M5
# (flow/scripts/set_rc.tcl), where they are routed.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
export MIN_CLK_ROUTING_LAYER = M4
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/post_cts.tcl
# Keep 25 ps of hold in hand. Sign-off read the grant inputs' hold 19 ps worse
# than the flow, since it takes the port budgets from another reference
# register, and flat timing reads a block's hold some 5 ps worse again.
export HOLD_SLACK_MARGIN = 25
# After routing, take out the hold buffers through which every path keeps 15 ps
# more than that margin, and pad hold again to it on the routed wires. Hold
# repair after the tree pads for clock delays that routing changes, and the
# surplus cost the top's TSV outputs and the partition's scan inputs their
# setup (run 022).
export HOLD_TRIM_MARGIN = $(HOLD_SLACK_MARGIN)
export HOLD_TRIM_ABOVE = $(shell echo "$(HOLD_SLACK_MARGIN) + 15" | bc)
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# Reports
export SKIP_REPORT_METRICS = 1
