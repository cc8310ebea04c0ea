# Protocol model checks

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
OUT := $(abspath $(HERE)/../build)/protocol
THREADS ?= 4
TIME_LIMIT ?= 300

.DEFAULT_GOAL := model

# Ownership model configurations
FIXES := FIX_FLUSH_RESTART=true FIX_RECLAIM_DROP=true
FLUSH := HOST_ACTIVE=0 REFRESH_ON=0 BANKS=1 ROWS=1 LEND_VALUES=2
HANDOVER := HOST_ACTIVE=1 REFRESH_ON=0 BANKS=1 ROWS=2 LEND_VALUES=2
REFRESH := REFRESH_ON=1 POSTS=0 UOPS=1 ROWS=1 BANKS=2 LEND_VALUES=4 HOST_OWN=0 \
  HOST_COLUMN=0 HOST_OTHER_PC=1 FLUSH_ON=0 HOST_DELAY=2 LEND_WAIT=2 ABSTRACT_ACT=1
SHORT_TRP := T_RP=1 T_RFC=2
LONG_TRP := T_RP=4 T_RFC=4
REFRESH_FIXES := FIX_GAP_ROW=true FIX_REFRESH_FIRST=true GAP=7 REFI=10
CONTRACT := HOST_MAY_BREAK=true REFRESH_ON=0 BANKS=1 ROWS=1 LEND_VALUES=2 UOPS=1 \
  PROGRESS=false

# Pipeline model configurations
SLOTS := HOST_ON=1 HOST_PCS=1 SECOND_PC=1 BANKS=1 ROWS=2 WRITES=0
SPACING := HOST_ON=1 HOST_PCS=1 SECOND_PC=0 BANKS=2 ROWS=1 WRITES=1
BUDGET := HOST_ON=0 TOKENS_ON=1 BANKS=1 ROWS=2 WRITES=0
MAINTENANCE := HOST_ON=0 MAINTENANCE_ON=1 BANKS=1 ROWS=2 WRITES=0 MAINTENANCE_LIMIT=5
REFILL := HOST_ON=1 HOST_PCS=1 SECOND_PC=0 BANKS=2 ROWS=1 WRITES=0 QUEUE_ON=1 WAITING=2
OLDEST := HOST_ON=0 SECOND_PC=0 BANKS=2 ROWS=1 WRITES=1 QUEUE_ON=1 WAITING=2 T_RTW=3 DMAX=3 \
  BOUND_WAIT=true

OWNERSHIP_RUNS := flush flush-spec flush-relend flush-overlap flush-wait flush-two-banks \
  handover refresh-spec refresh-open refresh-churn refresh refresh-progress \
  contract-spec contract
PIPELINE_RUNS := slots slots-masks-only spacing tokens tokens-late-bucket maintenance \
  maintenance-two-banks refill age-guard age-guard-off
RUNS := $(OWNERSHIP_RUNS) $(PIPELINE_RUNS)

$(OWNERSHIP_RUNS): MODEL := ownership
$(PIPELINE_RUNS): MODEL := pipeline

# Search for counterexamples on one thread, so that their traces repeat
COUNTEREXAMPLE_RUNS := flush-spec flush-relend flush-overlap refresh-spec refresh-open \
  refresh-churn contract-spec slots-masks-only tokens-late-bucket age-guard-off
$(COUNTEREXAMPLE_RUNS): THREADS := 1

# Runs with the proposed changes pass, and the others give their counterexample
flush: SETTINGS := $(FLUSH) $(FIXES)
flush: EXPECT := pass
flush-spec: SETTINGS := $(FLUSH)
flush-spec: EXPECT := data: a micro-op accepted before a LEND clear runs after the bank is lent again
flush-relend: SETTINGS := $(FLUSH) FIX_FLUSH_RESTART=true
flush-relend: EXPECT := data: a micro-op accepted before a LEND clear runs after the bank is lent again
flush-overlap: SETTINGS := $(FLUSH) QUICK_RELEND=false
flush-overlap: EXPECT := data: a micro-op accepted before a LEND clear runs after LEND_IDLE rose
flush-wait: SETTINGS := $(FLUSH) QUICK_RELEND=false FIX_FLUSH_RESTART=true
flush-wait: EXPECT := pass
flush-two-banks: SETTINGS := $(FLUSH) BANKS=2 LEND_VALUES=4 $(FIXES) PROGRESS=false
flush-two-banks: EXPECT := pass
handover: SETTINGS := $(HANDOVER) $(FIXES)
handover: EXPECT := pass
refresh-spec: SETTINGS := $(REFRESH) $(SHORT_TRP) $(FIXES) RECLAIMS=0
refresh-spec: EXPECT := refresh: REFRESH_OVERDUE while the host keeps the contract
refresh-open: SETTINGS := $(REFRESH) $(LONG_TRP) $(FIXES) RECLAIMS=0 FIX_GAP_ROW=true FIX_REFRESH_FIRST=true
refresh-open: EXPECT := refresh: REFRESH_OVERDUE while the host keeps the contract
refresh-churn: SETTINGS := $(REFRESH) $(SHORT_TRP) $(FIXES) FIX_GAP_ROW=true PROGRESS=false
refresh-churn: EXPECT := refresh: REFRESH_OVERDUE while the host keeps the contract
refresh: SETTINGS := $(REFRESH) $(LONG_TRP) $(FIXES) $(REFRESH_FIXES) PROGRESS=false
refresh: EXPECT := pass
refresh-progress: SETTINGS := $(REFRESH) $(LONG_TRP) $(FIXES) $(REFRESH_FIXES) RECLAIMS=0
refresh-progress: EXPECT := pass
contract-spec: SETTINGS := $(CONTRACT) $(FIXES)
contract-spec: EXPECT := contract: the specification and the interface flag different commands
contract: SETTINGS := $(CONTRACT) $(FIXES) FIX_OWNED_AFTER_LEND=true
contract: EXPECT := pass

slots: SETTINGS := $(SLOTS)
slots: EXPECT := pass
slots-masks-only: SETTINGS := $(SLOTS) SECOND_HALF_BYPASS=false
slots-masks-only: EXPECT := slot: two commands in one row slot
spacing: SETTINGS := $(SPACING)
spacing: EXPECT := pass
tokens: SETTINGS := $(BUDGET)
tokens: EXPECT := pass
tokens-late-bucket: SETTINGS := $(BUDGET) BUCKET_LOADED_IN_PHASE0=false
tokens-late-bucket: EXPECT := tokens: more micro-op ACTs in a budget period than TOKENS
maintenance: SETTINGS := $(MAINTENANCE)
maintenance: EXPECT := pass
maintenance-two-banks: SETTINGS := $(MAINTENANCE) SECOND_PC=0 BANKS=2 ROWS=1 WRITES=1
maintenance-two-banks: EXPECT := pass
refill: SETTINGS := $(REFILL)
refill: EXPECT := pass
age-guard: SETTINGS := $(OLDEST) WAIT_LIMIT=5
age-guard: EXPECT := pass
age-guard-off: SETTINGS := $(OLDEST) WAIT_LIMIT=20 AGE_GUARD=false
age-guard-off: EXPECT := wait: a candidate stays the oldest longer than WAIT_LIMIT cycles

.PHONY: model $(RUNS)

model: $(RUNS)
	@echo "model: all $(words $(RUNS)) runs gave their expected result"

$(RUNS):
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt package rumur)" >&2; exit 1; }
	@mkdir -p $(OUT)/$@
	@echo "model: $@ ($(MODEL).m), expecting $(if $(filter pass,$(EXPECT)),a pass,the counterexample '$(EXPECT)')"
	@{ echo "-- Generated by protocol/Makefile from $(MODEL).m for the run $@"; cat $(HERE)/$(MODEL).m; } > $(OUT)/$@/$@.m
	@for setting in $(SETTINGS); do \
	  name=$${setting%%=*}; \
	  grep -q "^  $$name: " $(OUT)/$@/$@.m || { echo "model: $@: $(MODEL).m has no constant $$name" >&2; exit 1; }; \
	  sed -i -E "s/^  $$name: [^;]*;/  $$name: $${setting#*=};/" $(OUT)/$@/$@.m; \
	done
	rumur --quiet --threads $(THREADS) --output $(OUT)/$@/$@.c $(OUT)/$@/$@.m
	cc -O2 -mcx16 -o $(OUT)/$@/$@ $(OUT)/$@/$@.c -lpthread
	@start=$$(date +%s); \
	status=0; \
	timeout $(TIME_LIMIT) $(OUT)/$@/$@ > $(OUT)/$@/$@.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states' $(OUT)/$@/$@.log | tail -1 || true); \
	rules=$$(grep -o '[0-9]* rules fired' $(OUT)/$@/$@.log | tail -1 || true); \
	if [ $$status -eq 124 ]; then \
	  echo "model: $@ FAILED, no result within $(TIME_LIMIT) s" >&2; exit 1; \
	fi; \
	if [ "$(EXPECT)" = pass ]; then \
	  if [ $$status -ne 0 ]; then \
	    grep -m1 -E 'failed|violated|deadlock' $(OUT)/$@/$@.log >&2 || true; \
	    echo "model: $@ FAILED, see $(OUT)/$@/$@.log" >&2; exit 1; \
	  fi; \
	  echo "model: $@ passed, $$states, $$rules in $$seconds s"; \
	else \
	  if [ $$status -ne 1 ] || ! grep -qF '$(EXPECT)' $(OUT)/$@/$@.log; then \
	    grep -m1 -E 'failed|violated|deadlock' $(OUT)/$@/$@.log >&2 || true; \
	    echo "model: $@ FAILED, the expected counterexample did not appear" >&2; exit 1; \
	  fi; \
	  echo "model: $@ gave its counterexample, $$states, $$rules in $$seconds s"; \
	fi
