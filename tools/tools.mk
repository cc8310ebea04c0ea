# Team tool rules

GATESYN ?= gatesyn
POPPY ?= poppy
EQCHECK ?= eqcheck

# Synthesis settings
SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= medium
SYNTH_VT_LIST ?= RVT LVT SLVT
SYNTH_LEAK_PRICE ?= 0.3
SYNTH_SDC_DIR ?= /opt/signoff
SYNTH_DIR = build/synth/$(LEVEL)

# Hardened partition views for the top
# The top is synthesized on the partition's slow view once the views are written.
# Without a Liberty view the partition stays a black box, whose pins are timed by guess.
PARTITION_LIB ?= $(wildcard $(PARTITION_VIEWS)/nmci_partition_slow.lib)
PARTITION_LEF ?= $(wildcard $(PARTITION_VIEWS)/nmci_partition.lef)
SYNTH_BLACKBOXES_nmci_partition =
SYNTH_BLACKBOXES_caracara_nmci = $(if $(PARTITION_LIB),,nmci_partition)

.PHONY: synth sim equiv

# Synthesize one level
synth: $(KIT_STAMP)
	@if [ -z "$(filter $(LEVEL),$(LEVELS))" ]; then echo "synth: LEVEL must be one of $(LEVELS), not '$(LEVEL)'" >&2; exit 1; fi
	@if [ ! -f "$(RTL_LIST)" ]; then echo "synth: the file list $(RTL_LIST) is missing" >&2; exit 1; fi
	@if [ ! -f "$(SDC_FILE)" ]; then echo "synth: the constraints $(SDC_FILE) are missing" >&2; exit 1; fi
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	@echo "synth: $(LEVEL) from $(RTL_LIST) under $(SDC_FILE), log $(SYNTH_DIR)/synth.log"
	@start=$$(date +%s); \
	SYNTH_TOP=$(LEVEL) \
	SYNTH_FILE_LIST=$(RTL_LIST) \
	SYNTH_SDC=$(SDC_FILE) \
	SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	SYNTH_OUT_DIR=$(SYNTH_DIR) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_VT_LIST="$(SYNTH_VT_LIST)" \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(LEVEL))" \
	SYNTH_EXTRA_LIBS="$(if $(filter caracara_nmci,$(LEVEL)),$(PARTITION_LIB))" \
	SYNTH_EXTRA_LEFS="$(if $(filter caracara_nmci,$(LEVEL)),$(PARTITION_LEF))" \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log; \
	echo "synth: $(LEVEL) took $$(( $$(date +%s) - start )) s, netlist $(SYNTH_DIR)/$(LEVEL).v"

# Run a testbench in the simulator
# The kit's cell models are a library, so the clock gate cell resolves without a list entry.
SIM_LIST ?=
SIM_TOP ?=
SIM_PLUSARGS ?=
SIM_SEED ?= 1
SIM_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

sim: $(KIT_STAMP)
	@if [ ! -f "$(SIM_LIST)" ]; then echo "sim: the file list '$(SIM_LIST)' is missing (set SIM_LIST)" >&2; exit 1; fi
	@if [ -z "$(SIM_TOP)" ]; then echo "sim: set SIM_TOP to the testbench module" >&2; exit 1; fi
	@echo "sim: $(SIM_TOP) from $(SIM_LIST), seed $(SIM_SEED) $(SIM_PLUSARGS)"
	$(POPPY) sim -f $(SIM_LIST) -v $(SIM_CELL_MODELS) --top $(SIM_TOP) --seed $(SIM_SEED) $(SIM_PLUSARGS)

# Run the top bench on the reference model alone, in a folder of its own
# The bench reads its mixed trace relative to the folder, so each folder can
# hold another trace. The file list must name its files by absolute path.
STUDY_RUN_DIR ?=
STUDY_LIST ?=
STUDY_PLUSARGS ?=
.PHONY: study-run
study-run:
	@if [ ! -d "$(STUDY_RUN_DIR)" ] || [ ! -f "$(STUDY_LIST)" ]; then echo "study-run: set STUDY_RUN_DIR and STUDY_LIST" >&2; exit 1; fi
	@if ! command -v $(POPPY) > /dev/null; then echo "study-run: the simulator $(POPPY) is not on PATH" >&2; exit 1; fi
	cd $(STUDY_RUN_DIR) && $(POPPY) sim -f $(abspath $(STUDY_LIST)) --top caracara_nmci_tb --threads 1 --build-threads 1 \
	    --seed $(SIM_SEED) $(STUDY_PLUSARGS)

# Play a trace on the reference model alone
# The run has no RTL and no cell models, so it needs no kit copy.
TRACE ?= tests/cases/mixed_trace.hex
MODEL_TRACE_DIR = build/model_trace
MODEL_TRACE_TSV = $(MODEL_TRACE_DIR)/$(basename $(notdir $(TRACE))).tsv
MODEL_TRACE_LOG = $(MODEL_TRACE_TSV:.tsv=.log)
.PHONY: model-trace

model-trace:
	@if [ ! -f "$(TRACE)" ]; then echo "model-trace: the trace '$(TRACE)' is missing" >&2; exit 1; fi
	@if ! command -v $(POPPY) > /dev/null; then echo "model-trace: the simulator $(POPPY) is not on PATH" >&2; exit 1; fi
	@mkdir -p $(MODEL_TRACE_DIR)
	@rm -f $(MODEL_TRACE_TSV) $(MODEL_TRACE_LOG)
	@echo "model-trace: $(TRACE) on the reference model, log $(MODEL_TRACE_LOG)"
	@start=$$(date +%s); \
	status=0; \
	$(POPPY) sim -f model/files.f -f tb/files_model_run.f --top model_run_tb --threads 1 --seed $(SIM_SEED) \
	    +trace=$(TRACE) +tsv=$(MODEL_TRACE_TSV) 2>&1 | tee $(MODEL_TRACE_LOG) || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^MODEL-RUN PASS' $(MODEL_TRACE_LOG); then \
	    echo "model-trace: the simulation failed or did not finish (exit $$status), see $(MODEL_TRACE_LOG)" >&2; exit 1; fi; \
	if [ ! -s $(MODEL_TRACE_TSV) ]; then echo "model-trace: the run wrote no $(MODEL_TRACE_TSV)" >&2; exit 1; fi; \
	lines=$$(tail -n +3 $(MODEL_TRACE_TSV) | wc -l); \
	if [ $$lines -eq 0 ]; then echo "model-trace: no command in $(MODEL_TRACE_TSV)" >&2; exit 1; fi; \
	echo "model-trace: $$lines lines in $(MODEL_TRACE_TSV) after $$(( $$(date +%s) - start )) s"

# Prove the synthesized netlist equal to the RTL
# eqcheck refuses paths through links and inputs in its working folder, so the job
# runs in the real build folder with its inputs one folder below.
EQUIV_CLOCKS_nmci_partition = ck
EQUIV_CLOCKS_caracara_nmci = ck hclk
EQUIV_DIR ?= build/equiv/$(LEVEL)
EQUIV_WALL_S ?= 3600
quote_list = $(subst $(space),$(comma) ,$(patsubst %,'%',$(1)))
space := $(subst ,, )
comma := ,

equiv:
	@if [ ! -f "$(SYNTH_DIR)/$(LEVEL).v" ] || [ ! -f "$(SYNTH_DIR)/reference.v" ]; then \
	    echo "equiv: no netlist and reference in $(SYNTH_DIR); run 'make synth LEVEL=$(LEVEL)' first" >&2; exit 1; fi
	@equiv_dir=$$(realpath -m $(EQUIV_DIR)); \
	rm -rf $$equiv_dir; \
	mkdir -p $$equiv_dir/in; \
	cp -r $(SYNTH_DIR)/$(LEVEL).v $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(SYNTH_DIR)/stages $$equiv_dir/in/; \
	libraries=$$(xargs realpath < $(SYNTH_DIR)/libraries.txt | sed "s/.*/'&'/" | paste -sd, -); \
	{ \
	    echo "# Generated by tools/tools.mk for $(LEVEL)"; \
	    echo "input_paths:"; \
	    echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	    echo "  - ['in/$(LEVEL).v', 'in/reference.v.boxes']"; \
	    echo "verilog_design1_top: '$(LEVEL)'"; \
	    echo "verilog_design2_top: '$(LEVEL)'"; \
	    echo "liberty_files: [$$libraries]"; \
	    echo "mode: replace"; \
	    echo "golden_x: free"; \
	    echo "coarse_cells: true"; \
	    echo "clock: [$(call quote_list,$(EQUIV_CLOCKS_$(LEVEL)))]"; \
	    $(if $(word 2,$(EQUIV_CLOCKS_$(LEVEL))),echo "control_rule: off";) \
	    echo "hints: ['in/stages']"; \
	    echo "threads: $(SYNTH_THREADS)"; \
	    echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	    echo "report_json: 'report.json'"; \
	} > $$equiv_dir/job.yaml; \
	echo "equiv: $(LEVEL) in $$equiv_dir"; \
	cd $$equiv_dir && $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.log

# Prove a level's final netlist equal to the RTL, with scan held off
# The chains drive scan_out, which the RTL ties low, so the port is taken off
# the reference and off a copy of the netlist. At the top the partition is a box
# on both sides, compared at its pins alone. Where synthesis read the partition's
# Liberty view, that pin-only cell takes the place of its RTL, as in the stages.
.PHONY: equiv-final
EQUIV_FINAL_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v
EQUIV_FINAL_DIR ?= build/equiv_final/$(LEVEL)
# Proofs take under a minute with synthesis's stages as hints, and neither level
# was proved within the budget without them, so the rule insists on them. A fault
# can end as no answer, which fails too. Give 1200 s to have the checker name it.
EQUIV_FINAL_WALL_S ?= 300
EQUIV_FINAL_BOXES_nmci_partition =
EQUIV_FINAL_BOXES_caracara_nmci = nmci_partition
EQUIV_FINAL_BOXES = $(EQUIV_FINAL_BOXES_$(LEVEL))

equiv-final:
	@if [ -z "$(filter $(LEVEL),$(LEVELS))" ]; then echo "equiv-final: LEVEL must be one of $(LEVELS), not '$(LEVEL)'" >&2; exit 1; fi
	@if ! command -v $(EQCHECK) > /dev/null || ! command -v $(GATESYN) > /dev/null; then echo "equiv-final: $(EQCHECK) and $(GATESYN) must be on PATH" >&2; exit 1; fi
	@if [ ! -f "$(EQUIV_FINAL_NETLIST)" ]; then echo "equiv-final: no netlist $(EQUIV_FINAL_NETLIST); finish the layout or give EQUIV_FINAL_NETLIST" >&2; exit 1; fi
	@if [ ! -f "$(SYNTH_DIR)/libraries.txt" ]; then echo "equiv-final: no $(SYNTH_DIR)/libraries.txt; run 'make synth LEVEL=$(LEVEL)' first" >&2; exit 1; fi
	@if ! cmp -s $(SYNTH_DIR)/$(LEVEL).v $(LAYOUT_RESULTS)/1_2_yosys.v; then \
	    echo "equiv-final: the layout did not start from $(SYNTH_DIR)/$(LEVEL).v, whose stages the check needs; synthesize and lay out $(LEVEL) again" >&2; exit 1; fi
	@if grep -Eq '^[[:space:]]*[-+]' $(RTL_LIST); then echo "equiv-final: $(RTL_LIST) holds options, which this rule does not take" >&2; exit 1; fi
	@start=$$(date +%s); \
	equiv_dir=$$(realpath -m $(EQUIV_FINAL_DIR)); \
	rm -rf $$equiv_dir; \
	mkdir -p $$equiv_dir/in; \
	echo "equiv-final: $(LEVEL) from $(EQUIV_FINAL_NETLIST) in $$equiv_dir"; \
	libraries=$$(xargs realpath < $(SYNTH_DIR)/libraries.txt); \
	sources=$$(sed 's#//.*##' $(RTL_LIST)); \
	\
	echo "equiv-final: writing the reference without scan_out$(if $(EQUIV_FINAL_BOXES),$(comma) $(EQUIV_FINAL_BOXES) kept as a box)"; \
	$(GATESYN) ref --top $(LEVEL) $$(printf -- '--lib %s ' $$libraries) $(addprefix --blackbox ,$(EQUIV_FINAL_BOXES)) \
	    --ignore-assertions --remove-port scan_out --findings $$equiv_dir/in/reference.findings \
	    -o $$equiv_dir/in/reference.v $$sources > $$equiv_dir/reference.log 2>&1 \
	    || { cat $$equiv_dir/reference.log >&2; echo "equiv-final: the reference could not be written" >&2; exit 1; }; \
	\
	echo "equiv-final: copying the netlist without scan_out"; \
	perl -0pe 's{^module\s[^;]*;}{my $$h = $$&; $$h =~ s/\bscan_out\s*,\s*//; $$h =~ s/,\s*scan_out\s*\)/)/; $$h}me; \
	    s{^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;}{$$1wire$$2 scan_out;}m' \
	    $(EQUIV_FINAL_NETLIST) > $$equiv_dir/in/$(LEVEL).v; \
	if ! grep -Eq '^\s*wire(\s+\[[^]]*\])?\s+scan_out;' $$equiv_dir/in/$(LEVEL).v; then \
	    echo "equiv-final: $(EQUIV_FINAL_NETLIST) has no output scan_out to take off" >&2; exit 1; fi; \
	\
	cp -r $(SYNTH_DIR)/stages $$equiv_dir/in/; \
	\
	{ \
	    echo "# Generated by tools/tools.mk for $(LEVEL)"; \
	    echo "input_paths:"; \
	    echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	    echo "  - ['in/$(LEVEL).v', 'in/reference.v.boxes']"; \
	    echo "verilog_design1_top: '$(LEVEL)'"; \
	    echo "verilog_design2_top: '$(LEVEL)'"; \
	    echo "liberty_files: [$$(printf "'%s'\n" $$libraries | paste -sd, -)]"; \
	    echo "mode: replace"; \
	    echo "golden_x: free"; \
	    echo "coarse_cells: true"; \
	    echo "clock: [$(call quote_list,$(EQUIV_CLOCKS_$(LEVEL)))]"; \
	    $(if $(word 2,$(EQUIV_CLOCKS_$(LEVEL))),echo "control_rule: off";) \
	    echo "constants: {scan_en: 0}"; \
	    echo "hints: ['in/stages']"; \
	    echo "threads: $(SYNTH_THREADS)"; \
	    echo "budget_wall_s: $(EQUIV_FINAL_WALL_S)"; \
	    echo "report_json: 'report.json'"; \
	} > $$equiv_dir/job.yaml; \
	\
	echo "equiv-final: checking, budget $(EQUIV_FINAL_WALL_S) s, log $$equiv_dir/eqcheck.log"; \
	status=0; \
	(cd $$equiv_dir && $(EQCHECK) --config job.yaml) 2>&1 | tee $$equiv_dir/eqcheck.log || status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ]; then echo "equiv-final: $(LEVEL) FAILED, the checker ended with exit $$status after $$elapsed s" >&2; exit 1; fi; \
	echo "equiv-final: $(LEVEL) proved in $$elapsed s"

# Gate-level runs in the simulator
# The kit models only the RVT cells. The LVT and SLVT cells that synthesis and
# repair place are the same functions, so they are simulated with RVT models
# under their own names, written at run time.
SIM_THREADS ?= 4
GATE_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v
GATE_PARTITION_NETLIST ?= $(abspath build/flow/nmci_partition/work/results/asap7/nmci_partition/$(LAYOUT_VARIANT)/6_final.v)
GATE_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
GATE_MODELS = $(addprefix $(GATE_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
GATE_FLAVOURS = build/sim_models/asap7_flavours.v
GATE_NETLISTS = $(GATE_NETLIST) $(if $(filter caracara_nmci,$(LEVEL)),$(GATE_PARTITION_NETLIST))
GATE_ARGS = $(GATE_NETLISTS) $(addprefix -v ,$(GATE_MODELS) $(GATE_FLAVOURS)) -nospecify
LEVEL_IS_TOP = $(if $(filter caracara_nmci,$(LEVEL)),1,0)
LEVEL_SHORT = $(if $(filter caracara_nmci,$(LEVEL)),top,partition)

$(GATE_FLAVOURS): $(KIT_STAMP) scripts/cell_flavours.py
	@mkdir -p $(dir $@)
	python3 scripts/cell_flavours.py --flavours L SL --out $@ $(GATE_MODELS)

# Fail unless the level is known and the simulator is there
define sim_inputs
	@if [ -z "$(filter $(LEVEL),$(LEVELS))" ]; then echo "$(1): LEVEL must be one of $(LEVELS), not '$(LEVEL)'" >&2; exit 1; fi
	@if ! command -v $(POPPY) > /dev/null; then echo "$(1): the simulator $(POPPY) is not on PATH" >&2; exit 1; fi
endef

# Fail unless every netlist of the level exists
define gate_inputs
	@for netlist in $(GATE_NETLISTS); do \
	    if [ ! -f "$$netlist" ]; then echo "$(1): no netlist $$netlist; finish the layout or give GATE_NETLIST (and GATE_PARTITION_NETLIST at the top)" >&2; exit 1; fi; \
	done
endef

.PHONY: scan-shift four-state four-state-all

# Shift patterns through every scan chain of a final netlist
# SCAN_CLOCKS names the clock of the shared chains, then that of each last
# chain with a clock of its own, as the flow's SCAN_CLOCK_CHAINS gives them.
SCAN_DIR = build/scan/$(LEVEL)
SCAN_CHAINS_nmci_partition = 8
SCAN_CHAINS_caracara_nmci = 17
SCAN_CLOCKS_nmci_partition = ck
SCAN_CLOCKS_caracara_nmci = ck hclk
SCAN_LISTING ?= $(LAYOUT_REPORTS)/scan_chains.txt

scan-shift: $(KIT_STAMP) $(GATE_FLAVOURS)
	$(call sim_inputs,scan-shift)
	$(call gate_inputs,scan-shift)
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
	@echo "scan-shift: tracing the chains of $(LEVEL) in $(GATE_NETLISTS)"
	@python3 scripts/scan_chains.py --top $(LEVEL) --chains $(SCAN_CHAINS_$(LEVEL)) --clocks $(SCAN_CLOCKS_$(LEVEL)) \
	    $(if $(filter caracara_nmci,$(LEVEL)),--partition nmci_partition) $(if $(SCAN_LISTING),--listing $(SCAN_LISTING)) \
	    --out $(SCAN_DIR)/chains.txt $(GATE_NETLISTS) 2>&1 | tee $(SCAN_DIR)/chains.log
	@echo "scan-shift: simulating, log $(SCAN_DIR)/scan.log"
	@start=$$(date +%s); \
	$(POPPY) sim -f tb/files_scan_$(LEVEL_SHORT).f $(GATE_ARGS) --top scan_shift_tb -G TOP=$(LEVEL_IS_TOP) \
	    +chains=$(SCAN_DIR)/chains.txt --threads $(SIM_THREADS) --seed $(SIM_SEED) 2>&1 | tee $(SCAN_DIR)/scan.log; \
	if ! grep -q '^SCAN PASS' $(SCAN_DIR)/scan.log; then echo "scan-shift: $(LEVEL) failed" >&2; exit 1; fi; \
	echo "scan-shift: $(LEVEL) passed in $$(( $$(date +%s) - start )) s"

# Reset and run a level from X, as RTL or as netlist
FOUR_STATE_VIEW ?= rtl
FOUR_STATE_DIR = build/four_state/$(LEVEL)_$(FOUR_STATE_VIEW)

four-state: $(KIT_STAMP) $(if $(filter netlist,$(FOUR_STATE_VIEW)),$(GATE_FLAVOURS))
	@if [ "$(FOUR_STATE_VIEW)" != rtl ] && [ "$(FOUR_STATE_VIEW)" != netlist ]; then echo "four-state: FOUR_STATE_VIEW must be rtl or netlist" >&2; exit 1; fi
	$(call sim_inputs,four-state)
	$(if $(filter netlist,$(FOUR_STATE_VIEW)),$(call gate_inputs,four-state))
	@if [ "$(FOUR_STATE_VIEW)" = rtl ] && [ ! -f "$(RTL_LIST)" ]; then echo "four-state: the file list $(RTL_LIST) is missing" >&2; exit 1; fi
	@rm -rf $(FOUR_STATE_DIR)
	@mkdir -p $(FOUR_STATE_DIR)
	@echo "four-state: $(LEVEL) $(FOUR_STATE_VIEW), log $(FOUR_STATE_DIR)/four_state.log"
	@start=$$(date +%s); \
	$(POPPY) sim -f tb/files_four_state_$(LEVEL_SHORT).f \
	    $(if $(filter netlist,$(FOUR_STATE_VIEW)),$(GATE_ARGS),-f $(RTL_LIST) -v $(SIM_CELL_MODELS)) \
	    --top four_state_tb -G TOP=$(LEVEL_IS_TOP) -G NETLIST=$(if $(filter netlist,$(FOUR_STATE_VIEW)),1,0) \
	    --threads $(SIM_THREADS) --seed $(SIM_SEED) 2>&1 | tee $(FOUR_STATE_DIR)/four_state.log; \
	if ! grep -q '^FOUR-STATE PASS' $(FOUR_STATE_DIR)/four_state.log; then echo "four-state: $(LEVEL) $(FOUR_STATE_VIEW) failed" >&2; exit 1; fi; \
	echo "four-state: $(LEVEL) $(FOUR_STATE_VIEW) passed in $$(( $$(date +%s) - start )) s"

# Both levels' RTL and the partition's netlist
four-state-all:
	$(MAKE) --no-print-directory four-state LEVEL=nmci_partition FOUR_STATE_VIEW=rtl
	$(MAKE) --no-print-directory four-state LEVEL=caracara_nmci FOUR_STATE_VIEW=rtl
	$(MAKE) --no-print-directory four-state LEVEL=nmci_partition FOUR_STATE_VIEW=netlist

# Top bench at every candidate count, outside CI
# Each count runs on its own copy of rtl/ and model/ under build/sweep/C<n>/,
# in which the default of every CANDIDATES parameter is changed. The runs are
# those of the bench in designs/caracara_nmci.json, one simulator thread each.
.PHONY: bench-sweep sweep-runs
SWEEP_VALUES ?= 3 4 5 6 7 8 9
SWEEP_JOBS ?= 4
SWEEP_DIR = build/sweep
SWEEP_RUNS = $(SWEEP_DIR)/runs.txt
SWEEP_NAMES = $(if $(wildcard $(SWEEP_RUNS)),$(shell cut -d' ' -f1 $(SWEEP_RUNS)))
SWEEP_LOGS = $(foreach value,$(SWEEP_VALUES),$(addprefix $(SWEEP_DIR)/C$(value)/,$(addsuffix .log,$(SWEEP_NAMES))))

bench-sweep: $(KIT_STAMP)
	@if ! command -v $(POPPY) > /dev/null; then echo "bench-sweep: the simulator $(POPPY) is not on PATH" >&2; exit 1; fi
	@rm -rf $(SWEEP_DIR)
	@mkdir -p $(SWEEP_DIR)
	@python3 scripts/bench_sweep.py runs designs/caracara_nmci.json > $(SWEEP_RUNS)
	@for value in $(SWEEP_VALUES); do \
	    copy=$(SWEEP_DIR)/C$$value; \
	    mkdir -p $$copy; \
	    cp -r rtl model $$copy/; \
	    sed -i -E "s/(parameter int CANDIDATES +=) [0-9]+/\1 $$value/" $$copy/rtl/*.sv $$copy/model/*.sv; \
	    for file in rtl/nmci_partition.sv model/nmci_model_top.sv model/nmci_model_partition.sv; do \
	        if ! grep -Eq "parameter int CANDIDATES += $$value\b" $$copy/$$file; then \
	            echo "bench-sweep: $$file declares no CANDIDATES default to change" >&2; exit 1; fi; \
	    done; \
	    { echo sim/fakeregfile_64x64.sv; \
	      grep -v '^//' rtl/files_top.f | sed "s#^#$$copy/#"; \
	      grep -v '^//' model/files.f | sed "s#^#$$copy/#"; \
	      grep -v '^//' tb/files_top.f; } > $$copy/files.f; \
	done
	@echo "bench-sweep: $$(wc -l < $(SWEEP_RUNS)) runs at CANDIDATES $(SWEEP_VALUES), $(SWEEP_JOBS) at a time"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(SWEEP_JOBS) sweep-runs; \
	echo "bench-sweep: simulated in $$(( $$(date +%s) - start )) s"
	@python3 scripts/bench_sweep.py summary --dir $(SWEEP_DIR) --runs $(SWEEP_RUNS) \
	    --out $(SWEEP_DIR)/summary.txt $(SWEEP_VALUES) || { echo "bench-sweep: some runs failed, see $(SWEEP_DIR)/summary.txt" >&2; exit 1; }

sweep-runs: $(SWEEP_LOGS)

# One run of the top bench at one count, named C<n>/<run>.log
$(SWEEP_DIR)/C%.log:
	@value=$(firstword $(subst /, ,$*)); \
	run=$(notdir $*); \
	plusargs=$$(grep "^$$run " $(SWEEP_RUNS) | cut -d' ' -f2-); \
	$(POPPY) sim -f $(SWEEP_DIR)/C$$value/files.f -v $(SIM_CELL_MODELS) --top caracara_nmci_tb \
	    --threads 1 --build-threads 1 --seed $(SIM_SEED) $$plusargs > $@ 2>&1 || true; \
	echo "bench-sweep: CANDIDATES $$value $$run: $$(grep -E '^BENCH (PASS|FAIL)' $@ | tail -1 || echo 'no verdict')"

# Prove a mutant of the RTL equivalent to the original
# Each patch under tests/mutants names its module and whether it should pass.
# The mutated module is synthesized alone and checked in the reset mode, and
# only a proof passes. A difference ends with exit 1, no answer or a time-out with 2.
.PHONY: mutant-proof mutant-proofs
MUTANT ?=
MUTANT_TOP ?=
MUTANT_WALL_S ?= 1200
MUTANT_DIR = build/mutant
MUTANT_NAMES = $(basename $(notdir $(wildcard tests/mutants/*.patch)))
mutant_check = MUTANT_TOP=$(MUTANT_TOP) MUTANT_THREADS=$(SYNTH_THREADS) MUTANT_WALL_S=$(MUTANT_WALL_S) \
    MUTANT_RTL_LIST=$(RTL_LIST_nmci_partition) bash tools/mutant_proof.sh tests/mutants/$(1).patch $(MUTANT_DIR)/$(1)

mutant-proof: $(KIT_STAMP)
	@if [ -z "$(filter $(MUTANT),$(MUTANT_NAMES))" ]; then echo "mutant-proof: MUTANT must be one of $(MUTANT_NAMES), not '$(MUTANT)'" >&2; exit 1; fi
	@$(call mutant_check,$(MUTANT))

# Run every patch and hold each to the outcome it expects
mutant-proofs: $(KIT_STAMP)
	@failed=; \
	for name in $(MUTANT_NAMES); do \
	    expected=$$(sed -n 's/^Expected: *//p' tests/mutants/$$name.patch); \
	    status=0; \
	    $(call mutant_check,$$name) || status=$$?; \
	    case "$$expected:$$status" in \
	        equivalent:0|different:1) echo "mutant-proofs: $$name $$expected, as expected" ;; \
	        *) echo "mutant-proofs: $$name expected $$expected, ended with exit $$status" >&2; failed="$$failed $$name" ;; \
	    esac; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant-proofs: FAILED:$$failed" >&2; exit 1; fi; \
	echo "mutant-proofs: all $(words $(MUTANT_NAMES)) patches ended as expected"

# Idle throughput of the top bench's workload run over many random streams, outside CI
# The bench is built once on the RTL; each run takes one bench seed, one counting
# window and one share of micro-ops that move their bank to a new row.
.PHONY: idle-study idle-runs
IDLE_SEEDS ?= $(shell seq 1 32)
IDLE_WINDOWS ?= 6000 20000 40000
IDLE_MISSES ?= 0 2
IDLE_JOBS ?= 12
IDLE_DIR = build/idle_study
IDLE_PLAN = $(IDLE_DIR)/plan.txt
IDLE_NAMES = $(if $(wildcard $(IDLE_PLAN)),$(shell cut -d' ' -f1 $(IDLE_PLAN)))

idle-study: $(KIT_STAMP)
	@if ! command -v $(POPPY) > /dev/null; then echo "idle-study: the simulator $(POPPY) is not on PATH" >&2; exit 1; fi
	@rm -rf $(IDLE_DIR)
	@mkdir -p $(IDLE_DIR)
	@python3 scripts/idle_study.py plan --seeds $(IDLE_SEEDS) --windows $(IDLE_WINDOWS) --misses $(IDLE_MISSES) > $(IDLE_PLAN)
	@{ echo sim/fakeregfile_64x64.sv; grep -v '^//' rtl/files_top.f; grep -v '^//' model/files.f; grep -v '^//' tb/files_top.f; } > $(IDLE_DIR)/files.f
	@echo "idle-study: building the top bench, log $(IDLE_DIR)/build.log"
	@$(POPPY) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(IDLE_DIR)/obj --top-module caracara_nmci_tb \
	    -o bench -j $(IDLE_JOBS) -f $(IDLE_DIR)/files.f $(SIM_CELL_MODELS) > $(IDLE_DIR)/build.log 2>&1 \
	    || { echo "idle-study: the bench did not build, see $(IDLE_DIR)/build.log" >&2; exit 1; }
	@echo "idle-study: $$(wc -l < $(IDLE_PLAN)) runs, $(IDLE_JOBS) at a time"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(IDLE_JOBS) idle-runs; \
	echo "idle-study: simulated in $$(( $$(date +%s) - start )) s"
	@python3 scripts/idle_study.py summary --dir $(IDLE_DIR) --plan $(IDLE_PLAN) --out $(IDLE_DIR)/summary.txt \
	    || { echo "idle-study: some runs failed, see $(IDLE_DIR)/summary.txt" >&2; exit 1; }

idle-runs: $(addprefix $(IDLE_DIR)/,$(addsuffix .log,$(IDLE_NAMES)))

# One run of the study, at the bench's clock period
$(IDLE_DIR)/w%.log:
	@plusargs=$$(grep "^w$* " $(IDLE_PLAN) | cut -d' ' -f2-); \
	$(IDLE_DIR)/obj/bench +period_ns=0.909 $$plusargs > $@ 2>&1 || true; \
	echo "idle-study: w$*: $$(grep -E '^FIGURE idle_uops_per_kcycle' $@ || echo 'no figure')"

# Mixed-trace fill of the top bench at many start cycles, outside CI
# For each CANDIDATES count the bench is built once, on a copy of rtl/ and
# model/ under build/mixed_study/C<n>/ in which the default of every CANDIDATES
# parameter is changed. Each run plays the trace once with its cycle 0 in one
# cycle F+start: MIXED_NUMBER starts MIXED_STRIDE apart from MIXED_FIRST, and
# every MIXED_REPEAT-th of them again one walk of the refresh pointer later.
.PHONY: mixed-study mixed-runs
MIXED_CANDIDATES ?= 3 9
MIXED_FIRST ?= 923
MIXED_NUMBER ?= 4096
MIXED_STRIDE ?= 1
MIXED_REPEAT ?= 64
MIXED_JOBS ?= 14
MIXED_DIR = build/mixed_study
MIXED_PLAN = $(MIXED_DIR)/plan.txt
MIXED_NAMES = $(if $(wildcard $(MIXED_PLAN)),$(shell cut -d' ' -f1 $(MIXED_PLAN)))

mixed-study: $(KIT_STAMP)
	@if ! command -v $(POPPY) > /dev/null; then echo "mixed-study: the simulator $(POPPY) is not on PATH" >&2; exit 1; fi
	@rm -rf $(MIXED_DIR)
	@mkdir -p $(MIXED_DIR)
	@python3 scripts/mixed_study.py plan --candidates $(MIXED_CANDIDATES) --first $(MIXED_FIRST) \
	    --number $(MIXED_NUMBER) --stride $(MIXED_STRIDE) --repeat $(MIXED_REPEAT) > $(MIXED_PLAN)
	@for value in $(MIXED_CANDIDATES); do \
	    copy=$(MIXED_DIR)/C$$value; \
	    mkdir -p $$copy; \
	    cp -r rtl model $$copy/; \
	    sed -i -E "s/(parameter int CANDIDATES +=) [0-9]+/\1 $$value/" $$copy/rtl/*.sv $$copy/model/*.sv; \
	    for file in rtl/nmci_partition.sv model/nmci_model_top.sv model/nmci_model_partition.sv; do \
	        if ! grep -Eq "parameter int CANDIDATES += $$value\b" $$copy/$$file; then \
	            echo "mixed-study: $$file declares no CANDIDATES default to change" >&2; exit 1; fi; \
	    done; \
	    { echo sim/fakeregfile_64x64.sv; \
	      grep -v '^//' rtl/files_top.f | sed "s#^#$$copy/#"; \
	      grep -v '^//' model/files.f | sed "s#^#$$copy/#"; \
	      grep -v '^//' tb/files_top.f; } > $$copy/files.f; \
	    echo "mixed-study: building the top bench at CANDIDATES $$value, log $$copy/build.log"; \
	    $(POPPY) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $$copy/obj --top-module caracara_nmci_tb \
	        -o bench -j $(MIXED_JOBS) -f $$copy/files.f $(SIM_CELL_MODELS) > $$copy/build.log 2>&1 \
	        || { echo "mixed-study: the bench did not build, see $$copy/build.log" >&2; exit 1; }; \
	done
	@echo "mixed-study: $$(wc -l < $(MIXED_PLAN)) runs, $(MIXED_JOBS) at a time"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(MIXED_JOBS) mixed-runs; \
	echo "mixed-study: simulated in $$(( $$(date +%s) - start )) s"
	@python3 scripts/mixed_study.py summary --dir $(MIXED_DIR) --plan $(MIXED_PLAN) --out $(MIXED_DIR)/summary.txt \
	    --table $(MIXED_DIR)/fills.tsv || { echo "mixed-study: some runs failed, see $(MIXED_DIR)/summary.txt" >&2; exit 1; }

mixed-runs: $(addprefix $(MIXED_DIR)/,$(addsuffix .log,$(MIXED_NAMES)))

# One run of the study, c<n>_s<start>.log, at the bench's clock period
$(MIXED_DIR)/c%.log:
	@value=$(firstword $(subst _s, ,$*)); \
	plusargs=$$(grep "^c$* " $(MIXED_PLAN) | cut -d' ' -f2-); \
	$(MIXED_DIR)/C$$value/obj/bench +period_ns=0.909 $$plusargs > $@ 2>&1 || true; \
	echo "mixed-study: c$*: $$(grep -E '^bench: mixed start .* window' $@ || echo 'no fill')"
