# TOP-LEVEL BENCH
# Every run of design.json's bench, from the repository root, in the simulator and in
# Verilator. A run passes when its last bench line is BENCH PASS.
PYTHON ?= python3
VERILATOR ?= verilator
BENCH_DIR := build/bench
BENCH_PERIOD := 1.0
BENCH_THREADS ?= 4
BENCH_ONLY ?= .
FLOW_HOME ?= /opt/orfs/flow

# The clock gate and reset bypass wrappers instantiate kit cells, whose models come from the
# platform, and the macros take our behavioural models, which design.json leaves to the
# sign-off config.
BENCH_CELLS ?= $(foreach family,SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020, \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(family).v)
BENCH_MODELS ?= models/fakeram7_64x28.sv models/fakeregfile_128x64.sv

design_field = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); print(" ".join($(1)))')
BENCH_SOURCES = $(call design_field,d["files"]) $(BENCH_MODELS) $(call design_field,d["bench"]["files"])
BENCH_RUNS = $(PYTHON) -c 'import json; [print(entry) for entry in json.load(open("design.json"))["bench"]["plusargs"]]' | grep -E -- '$(BENCH_ONLY)'

# Runs each plusargs entry through the command in $(1) and keeps one log per run.
define bench_each
	@mkdir -p $(BENCH_DIR)/$(2)
	@failed=0; \
	while read -r args; do \
	  name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_DIR)/$(2)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(1) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -1); \
	  [ $$status -eq 0 ] || verdict="$$verdict, exit $$status"; \
	  printf '%-22s %-12s %6.1f s  %s\n' "$$name" "$$verdict" "$$seconds" "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log || failed=1; \
	done < <($(BENCH_RUNS)); \
	exit $$failed
endef

.PHONY: bench bench-verilator bench-sim bench-model bench-vectors

bench: bench-model bench-verilator bench-sim

$(BENCH_DIR)/files.f: design.json $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))' 2>/dev/null)
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_SOURCES) > $@

$(BENCH_DIR)/verilator/Vvqc_tb: $(BENCH_DIR)/files.f
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module vqc_tb \
	  -j $(BENCH_THREADS) -Mdir $(BENCH_DIR)/verilator -o Vvqc_tb -f $< $(addprefix -v ,$(BENCH_CELLS)) > $(BENCH_DIR)/verilator.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/verilator.log; exit 1; }

bench-verilator: SHELL := /bin/bash
bench-verilator: $(BENCH_DIR)/verilator/Vvqc_tb
	$(call bench_each,$(BENCH_DIR)/verilator/Vvqc_tb,verilator)

bench-sim: SHELL := /bin/bash
bench-sim: $(BENCH_DIR)/files.f
	$(call bench_each,$(SIM) -f $(BENCH_DIR)/files.f $(addprefix -v ,$(BENCH_CELLS)) --timescale 1ns/1ps --top vqc_tb,sim)

bench-model:
	$(PYTHON) -m pytest -q tests/model

bench-vectors:
	$(PYTHON) model/vqc_model.py vectors --out tests/cases

# FIGURE RUNS
# The workload at each seed and with a share of grants missing, built with the probe of the
# slices' fill response stores, which the bench's own runs leave out. One log per run in
# $(BENCH_DIR)/figures and one table row per run.
BENCH_SEEDS ?= $(shell seq 1 40)
BENCH_GRANT_COLD ?= 250 500
BENCH_TARGET_UPDATES := 1.98
BENCH_TARGET_MISSES := 0.23
BENCH_TARGET_HIT := 10
BENCH_FIGURE_RUNS = $(foreach seed,$(BENCH_SEEDS),seed=$(seed)) $(foreach share,$(BENCH_GRANT_COLD),grant_cold=$(share))

$(BENCH_DIR)/figures/verilator/Vvqc_tb: $(BENCH_DIR)/files.f
	@mkdir -p $(BENCH_DIR)/figures
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module vqc_tb \
	  +define+VQC_STORE_PROBE -j $(BENCH_THREADS) -Mdir $(BENCH_DIR)/figures/verilator -o Vvqc_tb -f $< \
	  $(addprefix -v ,$(BENCH_CELLS)) > $(BENCH_DIR)/figures/verilator.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/figures/verilator.log; exit 1; }

.PHONY: bench-figures
bench-figures: SHELL := /bin/bash
bench-figures: $(BENCH_DIR)/figures/verilator/Vvqc_tb
	@printf '%s\n' $(BENCH_FIGURE_RUNS) | xargs -P $(BENCH_THREADS) -I{} \
	  sh -c '$< +test=workload +{} +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/figures/{}.log 2>&1'
	@printf '%-16s %-11s %8s %8s %5s %5s %6s %9s %s\n' run verdict updates misses hit fill 'fill X' 'miss life' 'store by slice'
	@failed=0; \
	for run in $(BENCH_FIGURE_RUNS); do \
	  log=$(BENCH_DIR)/figures/$$run.log; \
	  figure() { awk -v name=$$1 '$$1 == "FIGURE" && $$2 == name { print $$3 }' $$log; }; \
	  verdict=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -1); \
	  printf '%-16s %-11s %8s %8s %5s %5s %6s %9s %s\n' $$run "$$verdict" "$$(figure updates_per_cycle)" \
	    "$$(figure misses_per_slice_cycle)" "$$(figure hit_latency_max_cycles)" "$$(figure fill_wait_max_cycles)" \
	    "$$(figure fill_x_wait_max_cycles)" "$$(figure miss_lifetime_mean_cycles)/$$(figure miss_lifetime_max_cycles)" \
	    "$$(awk '/store high-water by slice/ { print $$8, $$9, $$10, $$11 }' $$log)"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	  case $$run in seed=*) \
	    awk -v u="$$(figure updates_per_cycle)" -v m="$$(figure misses_per_slice_cycle)" -v h="$$(figure hit_latency_max_cycles)" \
	      'BEGIN { exit !(u >= $(BENCH_TARGET_UPDATES) && m >= $(BENCH_TARGET_MISSES) && h <= $(BENCH_TARGET_HIT) && h != "") }' \
	      || { echo "  $$run misses a workload target"; failed=1; } ;; \
	  esac; \
	done; \
	exit $$failed

# FILL RESPONSE BOUND
# The directed case that drives a fill response toward its longest wait after X, on the figure
# build, whose probe times it. It fails when the wait passes the bench's limit.
.PHONY: bench-fill-bound
bench-fill-bound: $(BENCH_DIR)/figures/verilator/Vvqc_tb
	@$< +test=fill_bound +period_ns=$(BENCH_PERIOD) $(BENCH_FILL_BOUND_ARGS) > $(BENCH_DIR)/figures/fill_bound.log 2>&1; \
	grep '^bench: fill_bound\|fill responses timed\|^FIGURE\|^ERROR' $(BENCH_DIR)/figures/fill_bound.log; \
	verdict=$$(grep -v '^- ' $(BENCH_DIR)/figures/fill_bound.log | grep -v '^ *$$' | tail -1); \
	echo "$$verdict"; \
	[ "$$verdict" = "BENCH PASS" ]

# WORKLOAD CONDITIONS
# Both miss workloads at every share of misses from grants, with the misses in turn or at random
# slices, at each rate of update pairs with a miss (permille) and each seed, on the figure
# build. The hot workload sends hits to one hot queue a set, so hot queues that lose their
# lines add misses of their own, and its top rate is 950. The resident workload sends hits to
# 384 resident queues and misses to queues never used before. One log per run in
# $(BENCH_DIR)/conditions, and tables by workload and by load.
BENCH_CONDITION_SEEDS ?= 100
BENCH_SHARES ?= 0 25 50 75 100
BENCH_HOT_PAIRS ?= 500 750 950
BENCH_RESIDENT_PAIRS ?= 500 750 1000

.PHONY: bench-conditions
bench-conditions: $(BENCH_DIR)/figures/verilator/Vvqc_tb
	$(PYTHON) scripts/workload_conditions.py --binary $< --out $(BENCH_DIR)/conditions --threads $(BENCH_THREADS) \
	  --period $(BENCH_PERIOD) --seeds $(BENCH_CONDITION_SEEDS) --shares '$(BENCH_SHARES)' \
	  --hot-pairs '$(BENCH_HOT_PAIRS)' --resident-pairs '$(BENCH_RESIDENT_PAIRS)'
