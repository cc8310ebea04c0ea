# caracara_nmci layout settings

export DESIGN_NAME = caracara_nmci
export DESIGN_NICKNAME = caracara_nmci
export PLATFORM = asap7

# Netlist and constraints
export FLOW_SDC = $(PROJECT_ROOT)/constraints/caracara_nmci_func.sdc
export SDC_FILE = $(FLOW_SDC)
export SCAN_ENABLE_FREE = 1

# Cells, macros, the partition and corners
# With PARTITION_BLACK_BOX at 1 the partition stands as a black box of its
# planned size, with a LEF and no Liberty, for runs before it is placed.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_NAME = fakeregfile_64x64
export PARTITION_NAME = nmci_partition
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef $(PARTITION_VIEWS)/$(PARTITION_NAME).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(MACRO_NAME).lib
ifeq ($(PARTITION_BLACK_BOX),1)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
else
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEWS)/$(PARTITION_NAME)_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEWS)/$(PARTITION_NAME)_fast.lib
endif
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/$(PARTITION_NAME).gds
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The partitions stand in a row on the south strip, with the link column to the
# west and the TSV-field keep-out between the third and fourth. The outline is
# twice as wide as it is tall, and closes at the partition's least height, where
# the link column takes what the row leaves. 'make report-outline' derives the
# outline, the keep-out and the link column.
export DIE_AREA = 0 0 556.20 278.10
export CORE_AREA = 1.08 1.08 555.12 277.02
export STRIP_HEIGHT = 21.6
export LINK_WIDTH = 27.918
# Set the channels a little under 12 um, since placing a partition puts its pins
# on the routing tracks and can move it by up to a track.
export CHANNEL_WIDTH = 11.88
export KEEPOUT_AREA = 381.54 61.70 440.38 272.02
export KEEPOUT_HALO = 5
export MACRO_GAP = 2
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 2
# Give the placed blocks no placement halo, because the rows around them are
# already cut for the pins, and a halo of 10 um took most of the link column.
export MACRO_PLACE_HALO = 0 0
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/scripts/top_floorplan.tcl
# TOP_ROWS picks the rows of the top logic. 'full' gives rows to every part of
# the core that can hold top logic. 'islands' keeps rows only where the data
# flow puts it: the link column, the crossbar at the strip's west end, the lane
# midpoint with the register file, the activate budget under the keep-out, the
# bus slave at the east pins, and rows for the port buffers and repeaters along
# the south and north edges. Each island holds its logic at TOP_ISLAND_FILL,
# and each island on the strip is a placement region for its own logic.
# The islands do not close timing at placement yet, because cells that the
# placer leaves in the north rows cannot cross the partitions back to the strip.
export TOP_ROWS ?= full
ifeq ($(TOP_ROWS),islands)
export TOP_ISLAND_FILL = 0.50
export TOP_FOOT_ROWS = 4
export TOP_NORTH_ROWS = 2
export POST_TAPCELL_TCL = $(PROJECT_ROOT)/flow/scripts/top_region.tcl
endif
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_replace.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/top_grid.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/scripts/top_rails.tcl

# Routing layers
# The top crosses the partitions on M7 only, and M8 and M9 carry its mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement and scan
# Chains 0 to 15 thread the partitions' ck chains through the top's ck flops.
# The hclk flops form chain 16 of their own, from scan_in[16], since no chain
# may cross between the clocks.
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/post_global_place.tcl
export SCAN_CHAINS = 17
export SCAN_THREAD = 1
export SCAN_CLOCK_CHAINS = hclk
export SCAN_SYNC_PATTERN = stage1

# Clock tree and repair
# Build the tree of BUFx12 and BUFx8 in RVT. Its wires are estimated on M5
# (flow/scripts/set_rc.tcl), where they are routed.
# The partitions' views carry their own insertion delay, which the tree allows for.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
export MIN_CLK_ROUTING_LAYER = M4
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/post_cts.tcl
# Keep 20 ps of hold in hand, for the port budgets' reference register as in the partition
export HOLD_SLACK_MARGIN = 20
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
