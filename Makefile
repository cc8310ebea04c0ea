# caracara-nmci build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

# Levels and their inputs
LEVELS := nmci_partition caracara_nmci
LEVEL ?= nmci_partition
RTL_LIST_nmci_partition := rtl/files_partition.f
RTL_LIST_caracara_nmci := rtl/files_top.f
RTL_LIST ?= $(RTL_LIST_$(LEVEL))
SDC_FILE ?= constraints/$(LEVEL)_func.sdc

# Run-time kit copy, the only platform that later steps read
KIT_STAMP := build/kit/asap7.stamp
export PLATFORM_DIR := $(CURDIR)/build/kit/asap7

.PHONY: kit clean

kit:
	bash scripts/setup_kit.sh

$(KIT_STAMP): scripts/setup_kit.sh flow/scripts/set_rc.tcl
	bash scripts/setup_kit.sh

include tools/tools.mk
include tools/flow.mk

# Sign-off command, one level at a time
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
.PHONY: check-bench check-bench-level early ci model signoff

# Run the benches of one level, or both, under the sign-off command
check-bench-level:
	$(SIGNOFF) run signoff/$(LEVEL).toml --only $(SIGNOFF_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/$(LEVEL).bench

check-bench:
	$(MAKE) check-bench-level LEVEL=nmci_partition
	$(MAKE) check-bench-level LEVEL=caracara_nmci

# Hold a placed level's constraints and taps to the limits
early:
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $(abspath $(LAYOUT_DEF)) -j $(SIGNOFF_JOBS) --out build/signoff/$(LEVEL).early

# Protocol model checks, outside CI
model:
	$(MAKE) -C protocol

# Write the pin order of both levels from the pin plan
# Each order takes its outline, tracks and partition places from the level's
# DEF, and none of the DEF's pins. The top's order needs the partition's.
PIN_TECH_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
PIN_DEF_nmci_partition ?= build/flow/nmci_partition/final.def
PIN_DEF_caracara_nmci ?= build/flow/caracara_nmci/final.def
PIN_ORDER_DIR ?= pins
pin_order = python3 scripts/pin_order.py --tech-lef $(PIN_TECH_LEF) --def $(PIN_DEF_$(1)) --level $(1) --out $(2)/$(1).pins.csv \
    $(if $(filter caracara_nmci,$(1)),--partition nmci_partition --partition-order $(2)/nmci_partition.pins.csv)
.PHONY: pin-order check-pins
pin-order:
	$(call pin_order,nmci_partition,$(PIN_ORDER_DIR))
	$(call pin_order,caracara_nmci,$(PIN_ORDER_DIR))

# Compare the placed DEFs of both levels with their pin orders
# The check first writes each order afresh, to see that the committed one is
# still what the plan gives, then reads final.def and, where it exists, the
# placed stage's DEF. CHECK_PINS_DEF with LEVEL checks that DEF alone.
CHECK_PINS_DIR = build/pins
check_pins_level = \
    if $(call pin_order,$(1),$(CHECK_PINS_DIR)) > $(CHECK_PINS_DIR)/pin_order_$(1).log 2>&1; then \
        if cmp -s $(CHECK_PINS_DIR)/$(1).pins.csv $(PIN_ORDER_DIR)/$(1).pins.csv; then \
            echo "check-pins: $(PIN_ORDER_DIR)/$(1).pins.csv is what the plan gives"; \
        else \
            echo "check-pins: FAIL $(PIN_ORDER_DIR)/$(1).pins.csv is not what the plan gives; run 'make pin-order'"; status=1; \
        fi; \
    else \
        cat $(CHECK_PINS_DIR)/pin_order_$(1).log; echo "check-pins: FAIL cannot write the pin order of $(1) afresh"; status=1; \
    fi; \
    for def in $(PIN_DEF_$(1)) $(wildcard build/flow/$(1)/3_place.def); do \
        python3 scripts/check_pins.py --def $$def --order $(PIN_ORDER_DIR)/$(1).pins.csv || status=1; \
    done;
check-pins:
	@mkdir -p $(CHECK_PINS_DIR)
	@if [ -n "$(CHECK_PINS_DEF)" ]; then \
	    python3 scripts/check_pins.py --def $(CHECK_PINS_DEF) --order $(PIN_ORDER_DIR)/$(LEVEL).pins.csv; \
	    exit $$?; \
	fi; \
	status=0; \
	$(foreach level,$(LEVELS),$(call check_pins_level,$(level))) \
	if [ $$status = 0 ]; then echo "check-pins: PASS both levels"; else echo "check-pins: FAIL"; fi; \
	exit $$status

# Write the top's bump feed points for IR drop from its routed DEF
# The first bump column stands over the link column, whose FIFO macros draw
# most of the top's own current.
BUMP_DEF ?= build/flow/caracara_nmci/final.def
BUMP_ORIGIN_X ?= 8.0
.PHONY: power-sources
power-sources:
	python3 scripts/bump_sources.py --def $(BUMP_DEF) --origin-x $(BUMP_ORIGIN_X)

# Check the hand-off views of both levels
.PHONY: check-views
check-views:
	python3 scripts/check_views.py --views $(VIEWS_DIR)

# Rebuild both levels to GDS, run the project's checks and the whole sign-off
# of each level, outside CI
signoff:
	bash scripts/signoff_build.sh

# Everything that CI runs
ci: kit
	bash scripts/ci.sh

# Empty the build folder but keep its link
clean:
	@if [ ! -d build/ ]; then echo "clean: build/ is missing" >&2; exit 1; fi
	find build/ -mindepth 1 -maxdepth 1 -exec rm -rf {} +
