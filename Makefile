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

# Write the top's bump feed points for IR drop from its routed DEF
# The first bump column stands over the link column, whose FIFO macros draw
# most of the top's own current.
BUMP_DEF ?= build/flow/caracara_nmci/final.def
BUMP_ORIGIN_X ?= 8.0
.PHONY: power-sources
power-sources:
	python3 scripts/bump_sources.py --def $(BUMP_DEF) --origin-x $(BUMP_ORIGIN_X)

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
