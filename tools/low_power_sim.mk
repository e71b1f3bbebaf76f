# the spin's mask bench: Verilator on a copy of the spin's sources, with the
# RTL assertions of the gated groups compiled in (--assert)

MASK_BENCH_TOP := mask_tb
MASK_BENCH_FLAGS = $(VERILATOR_FLAGS) --assert --top-module $(MASK_BENCH_TOP)

# $(call mask_bench_build,SOURCES,DIR,EXTRA): the files of SOURCES are listed
# when the recipe runs, since a mutant's copy is made in the same recipe
mask_bench_build = files=$$(sed -e 's://.*::' $(1)/rtl/files.f $(1)/models/files.f | sed -e '/^ *$$/d' -e "s:^:$(1)/:"); \
  $(VERILATOR) $(MASK_BENCH_FLAGS) $(3) -Mdir $(2) $$files $(BENCH_CELL_MODELS) $(1)/tests/osnr_model_pkg.sv \
  low_power/mask_tb.sv > $(2).build.log 2>&1 || { tail -n 30 $(2).build.log; exit 1; }

# $(call mask_bench_run,DIR,LOG): the run passes when its last line before the
# simulator's summary is BENCH PASS
mask_bench_run = $(1)/V$(MASK_BENCH_TOP) +period_ns=$(LOW_POWER_PERIOD_NS) > $(2) 2>&1; \
  grep -v '^- ' $(2) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(2)

# assertion failures as the simulator prints them
MASK_BENCH_ASSERT_PATTERN := Assertion failed

# the mutant runs: with the assertions, and without them as sign-off's
# mutant runs read the RTL
MASK_BENCH_VARIANTS := assertions: plain:-DSYNTHESIS
