# a directed test of channel mask changes on the spin's copy, and the two
# surviving mutants of the spin's sign-off that it must catch

LOW_POWER_PERIOD_NS := 0.853333
MASK_BENCH_DIR := $(LOW_POWER_BUILD)/mask_bench

.PHONY: low-power-mask-bench low-power-survivors
low-power-mask-bench: low-power-sources
	@rm -rf $(MASK_BENCH_DIR)/spin
	@mkdir -p $(MASK_BENCH_DIR)
	@$(call mask_bench_build,$(LOW_POWER_SOURCES),$(MASK_BENCH_DIR)/spin)
	@if $(call mask_bench_run,$(MASK_BENCH_DIR)/spin,$(MASK_BENCH_DIR)/spin.log); then verdict=pass; else verdict=FAIL; fi; \
	grep -E '^(reads|BENCH|CHECK|MISMATCH)' $(MASK_BENCH_DIR)/spin.log | head -n 12; \
	echo "low-power-mask-bench: $$verdict"; \
	test $$verdict = pass

# Each mutant is the one-bit change of the sign-off run, made in one lane's
# instance by its LANE parameter: 10 holds bit 2 of chan_mask at 0 in lane
# 3's mask_line_load compare (channel 11), 24 holds bit 6 of ~mask_now at 0
# in lane 1's mask_held_load (channel 25). Every mutant is run twice: with
# the RTL assertions, and with them left out (SYNTHESIS) as sign-off's mutant
# runs leave them, so that the model comparison alone must catch it. Each
# mutant changes exactly one line, or the target fails.
MUTANT_FILE_10 := osnr_acc_bank.sv
MUTANT_FROM_10 := mask_line_load = rst || (mask_line\[0\] != chan_mask);
MUTANT_TO_10 := mask_line_load = rst || (mask_line[0] != (chan_mask \& ~((LANE == 3) ? CPL'\''(4) : CPL'\''(0))));
MUTANT_FILE_24 := osnr_acc_bank.sv
MUTANT_FROM_24 := assign mask_held_load = strobe || (|(mask_held [&] ~mask_now));
MUTANT_TO_24 := assign mask_held_load = strobe || (|(mask_held \& (~mask_now \& ~((LANE == 1) ? CPL'\''(64) : CPL'\''(0)))));
LOW_POWER_SURVIVORS := 10 24

low-power-survivors: low-power-sources
	@mkdir -p $(MASK_BENCH_DIR)
	@survived=0; \
	for mutant in $(LOW_POWER_SURVIVORS); do \
	  copy=$(MASK_BENCH_DIR)/mutant_$$mutant; \
	  rm -rf $$copy $$copy.*; \
	  mkdir -p $$copy; \
	  cp -R $(LOW_POWER_SOURCES)/rtl $(LOW_POWER_SOURCES)/models $(LOW_POWER_SOURCES)/tests $$copy/; \
	  case $$mutant in \
	    10) file='$(MUTANT_FILE_10)'; from='$(MUTANT_FROM_10)'; to='$(MUTANT_TO_10)';; \
	    24) file='$(MUTANT_FILE_24)'; from='$(MUTANT_FROM_24)'; to='$(MUTANT_TO_24)';; \
	  esac; \
	  sed -i "s@$$from@$$to@" $$copy/rtl/$$file; \
	  diff -U0 $(LOW_POWER_SOURCES)/rtl/$$file $$copy/rtl/$$file | grep '^[-+] ' | sed "s/^/mutant $$mutant /"; \
	  test "$$(diff $(LOW_POWER_SOURCES)/rtl/$$file $$copy/rtl/$$file | grep -c '^>')" = 1 || \
	    { echo "low-power-survivors: mutant $$mutant does not change exactly one line"; exit 1; }; \
	  for variant in $(MASK_BENCH_VARIANTS); do \
	    name=$${variant%%:*}; \
	    $(call mask_bench_build,$$copy,$$copy.$$name,$${variant#*:}) ; \
	    if $(call mask_bench_run,$$copy.$$name,$$copy.$$name.log); then \
	      verdict=SURVIVED; survived=$$((survived + 1)); \
	    else verdict=caught; fi; \
	    printf 'mutant %s %-10s %-8s %s\n' $$mutant $$name $$verdict \
	      "$$(grep -E '$(MASK_BENCH_ASSERT_PATTERN)|^(MISMATCH|CHECK FAILED|BENCH FAIL)' $$copy.$$name.log | head -n 1 | cut -c1-160)"; \
	  done; \
	done; \
	echo "low-power-survivors: $$survived survived"; \
	test $$survived -eq 0

# mutant 100 of the spin's sign-off on osnr_lane alone; an undecided proof fails
LANE_PROOF_DIR := $(LOW_POWER_BUILD)/lane_proof

.PHONY: low-power-lane-proof
low-power-lane-proof: low-power-sources
	@bash low_power/lane_mutant_proof.sh $(LOW_POWER_SOURCES) $(LANE_PROOF_DIR)
