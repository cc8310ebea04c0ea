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

$(KIT_STAMP): scripts/setup_kit.sh
	bash scripts/setup_kit.sh

include tools/tools.mk

# Empty the build folder but keep its link
clean:
	@if [ ! -d build/ ]; then echo "clean: build/ is missing" >&2; exit 1; fi
	find build/ -mindepth 1 -maxdepth 1 -exec rm -rf {} +
