# Layout flow rules

# The stock flow runs with laypnr in place of openroad, from the netlist that
# gatesyn wrote. laypnr's databases can be read only by laypnr, so every rule
# below that opens one runs laypnr, and DEF is written for the open tools.
LAYPNR ?= $(shell command -v laypnr)
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_THREADS ?= 8
LAYOUT_SEED ?= 1
LAYOUT_EFFORT ?= normal
LAYOUT_VARIANT ?= base
LAYOUT_TO ?= route
LAYOUT_NETLIST ?= build/synth/$(LEVEL)/$(LEVEL).v
LAYOUT_DIR = build/flow/$(LEVEL)
LAYOUT_WORK = $(abspath $(LAYOUT_DIR))/work
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/$(LEVEL)/$(LAYOUT_VARIANT)
LAYOUT_LOGS = $(LAYOUT_WORK)/logs/asap7/$(LEVEL)/$(LAYOUT_VARIANT)
LAYOUT_REPORTS = $(LAYOUT_WORK)/reports/asap7/$(LEVEL)/$(LAYOUT_VARIANT)

# Flops without a scan twin stay barred on the command line, since the
# platform's settings overwrite the list otherwise. Scan flops and clock gates
# are free here, so that repair can size them.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN*

# laypnr's own settings: seed of the placer, effort, port buffers kept through
# every repair (set_opt_config -keep_port_buffers), and the repair on routed
# wires (repair_routed_timing, a laypnr command) as the hook after detailed routing
# The top aims higher on setup, because its final extraction read the tsv_cmd
# outputs 16 ps worse than the repair's own (run 008).
ROUTED_REPAIR_ROUNDS ?= 3
ROUTED_SETUP_MARGIN_nmci_partition = 5
ROUTED_SETUP_MARGIN_caracara_nmci = 20
ROUTED_SETUP_MARGIN ?= $(ROUTED_SETUP_MARGIN_$(LEVEL))
ROUTED_HOLD_MARGIN ?= 15
LAYOUT_TOOL_SETTINGS = PNR_SEED=$(LAYOUT_SEED) PNR_EFFORT=$(LAYOUT_EFFORT) \
    PRE_GLOBAL_PLACE_TCL=$(CURDIR)/tools/hooks/keep_port_buffers.tcl \
    PRE_RESIZE_TCL=$(CURDIR)/tools/hooks/keep_port_buffers.tcl \
    PRE_CTS_TCL=$(CURDIR)/tools/hooks/keep_port_buffers.tcl \
    PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/hooks/keep_port_buffers.tcl \
    PRE_DETAIL_ROUTE_TCL=$(CURDIR)/tools/hooks/keep_port_buffers.tcl \
    POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/hooks/routed_repair.tcl \
    ROUTED_REPAIR_ROUNDS=$(ROUTED_REPAIR_ROUNDS) \
    ROUTED_SETUP_MARGIN=$(ROUTED_SETUP_MARGIN) \
    ROUTED_HOLD_MARGIN=$(ROUTED_HOLD_MARGIN)

# The partition's views for the top
PARTITION_VIEWS = build/flow/nmci_partition/views
PARTITION_BLACK_BOX ?= 0

layout_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk \
    PROJECT_ROOT=$(CURDIR) \
    PLATFORM_DIR=$(PLATFORM_DIR) \
    WORK_HOME=$(LAYOUT_WORK) \
    FLOW_VARIANT=$(LAYOUT_VARIANT) \
    OPENROAD_EXE=$(LAYPNR) \
    NUM_CORES=$(LAYOUT_THREADS) \
    OR_SEED=$(LAYOUT_SEED) \
    PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS)) \
    PARTITION_BLACK_BOX=$(PARTITION_BLACK_BOX) \
    $(LAYOUT_TOOL_SETTINGS) \
    DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
    -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# Run a script in laypnr on the flow's settings, with a stage's database named
layout_script = $(layout_make) RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(notdir $(basename $(1))) LAYOUT_ODB=$(2) $(3) run

.PHONY: layout layout-netlist layout-clean layout-def layout-handoff check-floorplan report-outline report-paths report-loop-paths report-macro-clocks report-congestion report-slvt partition-views

# Hand the netlist and constraints to the flow
# A new netlist or new constraints empty the variant's results, since make is
# told not to remake from them. Other variants of the level keep theirs.
layout-netlist: $(KIT_STAMP)
	@if [ -z "$(filter $(LEVEL),$(LEVELS))" ]; then echo "layout: LEVEL must be one of $(LEVELS), not '$(LEVEL)'" >&2; exit 1; fi
	@if [ ! -f "$(LAYOUT_NETLIST)" ]; then echo "layout: no netlist $(LAYOUT_NETLIST); run 'make synth LEVEL=$(LEVEL)' first" >&2; exit 1; fi
	@if [ -z "$(LAYPNR)" ]; then echo "layout: laypnr is not on PATH" >&2; exit 1; fi
	@sdc=$$($(layout_make) print-FLOW_SDC | sed -n 's/^FLOW_SDC: //p'); \
	if [ ! -f "$$sdc" ]; then echo "layout: no constraints $$sdc" >&2; exit 1; fi; \
	if ! cmp -s $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v || ! cmp -s $$sdc $(LAYOUT_RESULTS)/1_2_yosys.sdc; then \
	    echo "layout: new netlist or constraints for $(LEVEL) $(LAYOUT_VARIANT), its results emptied"; \
	    rm -rf $(LAYOUT_RESULTS) $(LAYOUT_LOGS) $(LAYOUT_REPORTS) $(LAYOUT_WORK)/objects/asap7/$(LEVEL)/$(LAYOUT_VARIANT); \
	    mkdir -p $(LAYOUT_RESULTS); \
	    cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v; \
	    cp $$sdc $(LAYOUT_RESULTS)/1_2_yosys.sdc; \
	fi

# Run the flow up to a stage: floorplan, place, place_repair_timing, cts, grt, route, finish
layout: layout-netlist
	@echo "layout: $(LEVEL) to $(LAYOUT_TO) on $(LAYOUT_THREADS) threads, seed $(LAYOUT_SEED), logs in $(LAYOUT_LOGS)"
	@start=$$(date +%s); \
	$(layout_make) $(LAYOUT_TO); \
	echo "layout: $(LEVEL) reached $(LAYOUT_TO) in $$(( $$(date +%s) - start )) s"

# Clear a stage and those after it: floorplan, place, cts, route, finish
LAYOUT_FROM ?= place
layout-clean:
	@stages="floorplan place cts route finish"; \
	found=0; \
	for stage in $$stages; do \
	    if [ "$$stage" = "$(LAYOUT_FROM)" ]; then found=1; fi; \
	    if [ $$found = 1 ]; then $(layout_make) clean_$$stage; fi; \
	done; \
	if [ $$found = 0 ]; then echo "layout-clean: LAYOUT_FROM must be one of $$stages" >&2; exit 1; fi

# Write a stage's database as DEF for the open tools and sign-off
LAYOUT_ODB ?= 3_place
LAYOUT_DEF ?= $(LAYOUT_DIR)/$(LAYOUT_ODB).def
layout-def:
	$(call layout_script,$(CURDIR)/flow/scripts/write_def.tcl,$(LAYOUT_ODB),LAYOUT_DEF_OUT=$(abspath $(LAYOUT_DEF)))

# Hand the routed level to sign-off as final.def and final.gds
layout-handoff:
	@if [ ! -f $(LAYOUT_RESULTS)/6_final.odb ] || [ ! -f $(LAYOUT_RESULTS)/6_final.gds ]; then echo "layout-handoff: $(LEVEL) has no final stage yet" >&2; exit 1; fi
	$(call layout_script,$(CURDIR)/flow/scripts/write_def.tcl,6_final,LAYOUT_DEF_OUT=$(abspath $(LAYOUT_DIR))/final.def)
	cp $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_DIR)/final.gds

# Check the floorplan of a placed stage against the targets
check-floorplan:
	$(call layout_script,$(CURDIR)/scripts/check_floorplan.tcl,$(LAYOUT_ODB),)

# Derive the outlines from the synthesized netlists
# The strip, north band, channel and margin figures are those of the top's
# settings, and the link width is the least that the link column may have.
OUTLINE_PARTITION_NETLIST ?= build/synth/nmci_partition/nmci_partition.v
OUTLINE_TOP_NETLIST ?= build/synth/caracara_nmci/caracara_nmci.v
OUTLINE_STRIP_HEIGHT ?= 21.6
OUTLINE_NORTH_HEIGHT ?= 3.24
OUTLINE_CHANNEL_WIDTH ?= 11.88
OUTLINE_EAST_MARGIN ?= 1.08
OUTLINE_LINK_WIDTH ?= 24.0
report-outline:
	$(call layout_script,$(CURDIR)/scripts/report_outline.tcl,none,OUTLINE_PARTITION_NETLIST=$(abspath $(OUTLINE_PARTITION_NETLIST)) OUTLINE_TOP_NETLIST=$(abspath $(OUTLINE_TOP_NETLIST)) OUTLINE_STRIP_HEIGHT=$(OUTLINE_STRIP_HEIGHT) OUTLINE_NORTH_HEIGHT=$(OUTLINE_NORTH_HEIGHT) OUTLINE_CHANNEL_WIDTH=$(OUTLINE_CHANNEL_WIDTH) OUTLINE_EAST_MARGIN=$(OUTLINE_EAST_MARGIN) OUTLINE_LINK_WIDTH=$(OUTLINE_LINK_WIDTH))

# Report the worst paths of a stage
report-paths:
	$(call layout_script,$(CURDIR)/scripts/report_paths.tcl,$(LAYOUT_ODB),)

# Report the issue loop's worst paths through the channel grant
report-loop-paths:
	$(call layout_script,$(CURDIR)/scripts/report_loop_paths.tcl,$(LAYOUT_ODB),)

# Report the macro clock pins' arrival and slew, and the macros' paths
report-macro-clocks:
	$(call layout_script,$(CURDIR)/scripts/report_macro_clocks.tcl,$(LAYOUT_ODB),)

# Route a placed stage globally and report its overflow
report-congestion:
	$(call layout_script,$(CURDIR)/scripts/report_congestion.tcl,$(LAYOUT_ODB),)

# Measure flavours, utilization and channels
SLVT_CAP_PCT ?= 35
report-slvt:
	$(call layout_script,$(CURDIR)/scripts/report_slvt.tcl,$(LAYOUT_ODB),SLVT_CAP_PCT=$(SLVT_CAP_PCT))

# Write a level's LEF and Liberty into a folder from a stage, one corner a session
# The views are written from constraints without the driving cell, which would
# otherwise be counted into every arc.
VIEW_CORNERS = slow fast typical
write_views = for corner in $(VIEW_CORNERS); do \
        echo "$@: $(LEVEL) $$corner corner from $(2)"; \
        $(call layout_script,$(CURDIR)/flow/scripts/write_views.tcl,$(2),VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(1)) RUN_LOG_NAME_STEM=write_views_$$corner $(3)) || exit 1; \
    done

# Write the partition's views for the top
partition-views:
	@if [ "$(LEVEL)" != nmci_partition ]; then echo "partition-views: needs LEVEL=nmci_partition" >&2; exit 1; fi
	@mkdir -p $(PARTITION_VIEWS)
	@$(call write_views,$(PARTITION_VIEWS),$(LAYOUT_ODB))
	@if [ -f $(LAYOUT_RESULTS)/6_final.gds ]; then \
	    cp $(LAYOUT_RESULTS)/6_final.gds $(PARTITION_VIEWS)/$(LEVEL).gds; \
	    echo "partition-views: $(PARTITION_VIEWS)/$(LEVEL).gds from 6_final"; \
	else \
	    rm -f $(PARTITION_VIEWS)/$(LEVEL).gds; \
	    echo "partition-views: no GDS yet, so the top's GDS cannot be merged"; \
	fi

# Write the hand-off views of every level from its final stage
VIEWS_DIR ?= build/views
VIEW_MODES = func shift
LEVEL_VIEWS = $(VIEWS_DIR)/$(LEVEL)
# The top's settings give no typical corner, so its typical view reads the
# kit's typical cells and the partition's typical view.
VIEW_SETTINGS_caracara_nmci = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(abspath $(PARTITION_VIEWS))/nmci_partition_typical.lib'
.PHONY: views level-views
views:
	@start=$$(date +%s); \
	for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory level-views LEVEL=$$level || exit 1; \
	done; \
	echo "views: both levels in $(VIEWS_DIR) in $$(( $$(date +%s) - start )) s"

level-views:
	@if [ -z "$(filter $(LEVEL),$(LEVELS))" ]; then echo "views: LEVEL must be one of $(LEVELS), not '$(LEVEL)'" >&2; exit 1; fi
	@for file in 6_final.odb 6_final.gds 6_final.spef; do \
	    if [ ! -f $(LAYOUT_RESULTS)/$$file ]; then echo "views: $(LEVEL) has no $$file; run its layout to finish first" >&2; exit 1; fi; \
	done
	@rm -rf $(LEVEL_VIEWS)
	@mkdir -p $(LEVEL_VIEWS)
	@$(call write_views,$(LEVEL_VIEWS),6_final,VIEW_NETLISTS=1 $(VIEW_SETTINGS_$(LEVEL)))
	@for mode in $(VIEW_MODES); do \
	    echo "views: $(LEVEL) $$mode constraints"; \
	    $(call layout_script,$(CURDIR)/flow/scripts/write_mode_views.tcl,6_final,VIEW_MODE=$$mode VIEW_DIR=$(abspath $(LEVEL_VIEWS)) RUN_LOG_NAME_STEM=write_mode_views_$$mode) || exit 1; \
	done
	@cp $(LAYOUT_RESULTS)/6_final.gds $(LEVEL_VIEWS)/$(LEVEL).gds
	@cp $(LAYOUT_RESULTS)/6_final.spef $(LEVEL_VIEWS)/$(LEVEL).spef
	@cp $(LAYOUT_RESULTS)/6_final.odb $(LEVEL_VIEWS)/$(LEVEL).odb
	@echo "views: $(LEVEL) in $(LEVEL_VIEWS)"
	@ls -l $(LEVEL_VIEWS)

# Check a routed stage before sign-off
# The check's log and its design rule report go to LAYOUT_CHECK_DIR. Point
# LAYOUT_CHECK_RESULTS at another folder to check a copy of the stage, and
# LAYOUT_CHECK_SDC at other constraints to check their queries.
LAYOUT_CHECK_DIR ?= $(LAYOUT_DIR)/checks
LAYOUT_CHECK_RESULTS ?= $(LAYOUT_RESULTS)
LAYOUT_CHECK_SDC ?= $(LAYOUT_CHECK_RESULTS)/1_2_yosys.sdc
.PHONY: check-layout
check-layout: LAYOUT_ODB = 6_final
check-layout:
	@mkdir -p $(LAYOUT_CHECK_DIR)
	@start=$$(date +%s); \
	status=0; \
	$(call layout_script,$(CURDIR)/scripts/check_layout.tcl,$(LAYOUT_ODB),RESULTS_DIR=$(abspath $(LAYOUT_CHECK_RESULTS)) LOG_DIR=$(abspath $(LAYOUT_CHECK_DIR)) REPORTS_DIR=$(abspath $(LAYOUT_CHECK_DIR)) OBJECTS_DIR=$(abspath $(LAYOUT_CHECK_DIR)) LAYOUT_CHECK_SDC=$(abspath $(LAYOUT_CHECK_SDC)) LAYOUT_LOGS=$(LAYOUT_LOGS) LAYOUT_REPORTS=$(LAYOUT_REPORTS)) || status=$$?; \
	echo "check-layout: $(LEVEL) $(LAYOUT_ODB) took $$(( $$(date +%s) - start )) s, log $(LAYOUT_CHECK_DIR)/check_layout.log"; \
	exit $$status

# Time the top flat with its partitions, one corner a session
# Each session reads the final netlists and wire values of both levels, so
# both must have reached their final stage.
FLAT_TIMING_DIR ?= build/flow/caracara_nmci/flat
FLAT_TOP_RESULTS ?= build/flow/caracara_nmci/work/results/asap7/caracara_nmci/$(LAYOUT_VARIANT)
FLAT_PARTITION_RESULTS ?= build/flow/nmci_partition/work/results/asap7/nmci_partition/$(LAYOUT_VARIANT)
FLAT_CORNERS ?= slow fast
.PHONY: flat-timing
flat-timing: LEVEL = caracara_nmci
flat-timing:
	@if [ "$(LEVEL)" != caracara_nmci ]; then echo "flat-timing: times the top, so LEVEL must be caracara_nmci or unset" >&2; exit 1; fi
	@mkdir -p $(FLAT_TIMING_DIR)
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	    start=$$(date +%s); \
	    $(call layout_script,$(CURDIR)/scripts/flat_timing.tcl,none,FLAT_CORNER=$$corner FLAT_TOP_RESULTS=$(abspath $(FLAT_TOP_RESULTS)) FLAT_PARTITION_RESULTS=$(abspath $(FLAT_PARTITION_RESULTS)) LOG_DIR=$(abspath $(FLAT_TIMING_DIR)) REPORTS_DIR=$(abspath $(FLAT_TIMING_DIR)) OBJECTS_DIR=$(abspath $(FLAT_TIMING_DIR)) RUN_LOG_NAME_STEM=flat_timing_$$corner) || status=1; \
	    echo "flat-timing: $$corner took $$(( $$(date +%s) - start )) s, log $(FLAT_TIMING_DIR)/flat_timing_$$corner.log"; \
	done; \
	exit $$status
