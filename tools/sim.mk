# testbench runs: Verilator for the short runs, Poppy for four-state simulation

VERILATOR ?= verilator
POPPY ?= poppy
SIM_DIR ?= build/sim
# the simulators' thread count, for the bench and the own checks alike
SIM_THREADS ?= 4
PERIOD_NS ?= 0.984615

# the released rtl/, models/ and tests/, or a patched copy of them (an ECO's) named by SIM_SOURCES
SIM_SOURCES ?= .

# the ASAP7 clock-gate cell's own model, read in place from the platform
BENCH_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_FILES = $(addprefix $(SIM_SOURCES)/,$(shell sed -e 's://.*::' $(SIM_SOURCES)/rtl/files.f $(SIM_SOURCES)/models/files.f)) \
  $(BENCH_CELL_MODELS)
BENCH_FILES = $(SIM_SOURCES)/tests/osnr_model_pkg.sv $(SIM_SOURCES)/tests/osnr_tb.sv
CHAIN_FILES = $(SIM_SOURCES)/tests/osnr_model_pkg.sv $(SIM_SOURCES)/tests/osnr_chain_tb.sv

# one word a run, plusargs joined by commas
BENCH_RUNS ?= test=workload test=packets test=review test=framing test=reset test=conflicts \
  test=extremes test=random,seed=1 test=random,seed=2

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) --x-assign unique \
  --x-initial unique -O2

.PHONY: bench bench-4state chain

$(SIM_DIR)/bench/Vosnr_tb: $(SIM_FILES) $(BENCH_FILES)
	@mkdir -p $(SIM_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module osnr_tb -Mdir $(SIM_DIR)/bench $(SIM_FILES) $(BENCH_FILES) \
	  > $(SIM_DIR)/bench_build.log 2>&1 || (tail -n 30 $(SIM_DIR)/bench_build.log; exit 1)

$(SIM_DIR)/chain/Vosnr_chain_tb: $(SIM_FILES) $(CHAIN_FILES)
	@mkdir -p $(SIM_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module osnr_chain_tb -Mdir $(SIM_DIR)/chain $(SIM_FILES) $(CHAIN_FILES) \
	  > $(SIM_DIR)/chain_build.log 2>&1 || (tail -n 30 $(SIM_DIR)/chain_build.log; exit 1)

# a run passes when its last line before the simulator's own summary is BENCH PASS
bench: $(SIM_DIR)/bench/Vosnr_tb
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  start=$$(date +%s.%N); \
	  $(SIM_DIR)/bench/Vosnr_tb $$args +period_ns=$(PERIOD_NS) > $(SIM_DIR)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $(SIM_DIR)/$$run.log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -q 'BENCH FAIL' $(SIM_DIR)/$$run.log; then verdict=pass; \
	  else verdict=FAIL; failed=1; fi; \
	  printf '%-24s %-5s %6.2f s  %s\n' "$$run" $$verdict $$seconds "$$(grep '^FIGURE' $(SIM_DIR)/$$run.log | tr '\n' ' ')"; \
	done; \
	printf 'all runs %.2f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed

bench-4state:
	@mkdir -p $(SIM_DIR)/4state
	@printf '%s\n' $(SIM_FILES) $(BENCH_FILES) > $(SIM_DIR)/4state/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  start=$$(date +%s.%N); \
	  $(POPPY) sim -f $(SIM_DIR)/4state/files.f --top osnr_tb --seed 1 --threads $(SIM_THREADS) \
	    --cache $(SIM_DIR)/4state/cache $$args +period_ns=$(PERIOD_NS) > $(SIM_DIR)/4state/$$run.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(SIM_DIR)/4state/$$run.log && \
	     ! grep -q 'BENCH FAIL' $(SIM_DIR)/4state/$$run.log; then verdict=pass; \
	  else verdict=FAIL; failed=1; fi; \
	  printf '%-24s %-5s %8.1f s\n' "$$run" $$verdict $$seconds; \
	done; \
	exit $$failed

chain: $(SIM_DIR)/chain/Vosnr_chain_tb
	@$(SIM_DIR)/chain/Vosnr_chain_tb +period_ns=$(PERIOD_NS) > $(SIM_DIR)/chain.log 2>&1; \
	grep -E '^(instance|end to end|FIGURE|BENCH)' $(SIM_DIR)/chain.log; \
	[ "$$(grep -v '^- ' $(SIM_DIR)/chain.log | tail -n 1)" = "BENCH PASS" ]

# the ref argument case in both simulators; the ref lines are shown, and the
# target fails unless each simulator keeps the old value in the by-value form
REF_CASE ?= tests/cases/ref_element.sv
REF_CASE_DIR := $(SIM_DIR)/ref_case

.PHONY: ref-case
ref-case:
	@mkdir -p $(REF_CASE_DIR)
	@$(VERILATOR) --binary -Wno-fatal -Wno-lint -Wno-style -j 1 --top-module ref_element -Mdir $(REF_CASE_DIR)/verilator \
	  $(REF_CASE) > $(REF_CASE_DIR)/verilator_build.log 2>&1 || (tail -n 20 $(REF_CASE_DIR)/verilator_build.log; exit 1)
	@$(REF_CASE_DIR)/verilator/Vref_element > $(REF_CASE_DIR)/verilator.log 2>&1; \
	$(POPPY) sim $(REF_CASE) --top ref_element --seed 1 --threads 1 > $(REF_CASE_DIR)/4state.log 2>&1; \
	failed=0; \
	for sim in verilator 4state; do \
	  grep -E '^(ref|value)' $(REF_CASE_DIR)/$$sim.log | sed "s/^/$$sim  /"; \
	  grep -qx 'CASE PASS' $(REF_CASE_DIR)/$$sim.log || { echo "$$sim  CASE FAIL or no verdict"; failed=1; }; \
	done; \
	exit $$failed
