# gatesyn and Verilator on the ECO's patched copy (eco/eco.mk makes it)

ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_THREADS ?= 4

.PHONY: eco-synth eco-lint

eco-synth: $(ECO_SYNTH_DIR)/synth.done

# the release's synthesis script and settings, run inside the copy so that
# the paths of its file list hold
$(ECO_SYNTH_DIR)/synth.done: $(ECO_BUILD)/sources.done tools/synth.tcl tools/eco.mk $(LAYOUT_SDC)
	@rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	cd $(ECO_SOURCES) && SYNTH_LIB_FILES="$(SYNTH_LIB_FILES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_SDC=$(abspath constraints/layout.sdc) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) NUM_CORES=$(ECO_THREADS) \
	  $(GATESYN) $(abspath tools/synth.tcl) $(abspath $(ECO_SYNTH_DIR)) rtl/files.f \
	  > $(abspath $(ECO_SYNTH_DIR))/synth.log 2>&1 || (tail -20 $(abspath $(ECO_SYNTH_DIR))/synth.log; exit 1)
	grep -E "FLOW-040|FLOW-046" $(ECO_SYNTH_DIR)/synth.log
	touch $@

# every warning of -Wall in the RTL fails. The kit's cell model is read for
# the clock gate only, so its own warnings and the timescale that it brings
# are switched off.
eco-lint: $(ECO_BUILD)/sources.done
	printf '`verilator_config\nlint_off -file "%s"\n' $(BENCH_CELL_MODELS) > $(ECO_BUILD)/lint.vlt
	cd $(ECO_SOURCES) && $(VERILATOR) --lint-only -Wall -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --assert --timing \
	  --top-module osnr_monitor $(abspath $(ECO_BUILD)/lint.vlt) -f rtl/files.f -f models/files.f $(BENCH_CELL_MODELS)
