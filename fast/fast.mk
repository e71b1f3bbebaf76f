# the 150 GBd grade: the alarm ECO's function at 1.171875 GHz, a new layout
# from synthesis in build/fast. Its sources are a copy of the frozen RTL,
# tests and models with the ECO's two patches and then the grade's RTL
# patches of fast/rtl applied in name order; its layout is built by the
# released layout's rules under GRADE=fast (fast/grade.mk).

FAST_BUILD := build/fast
FAST_SOURCES := $(FAST_BUILD)/src
FAST_PATCHES := eco/01-rtl-alarm.patch eco/02-tests-alarm.patch $(sort $(wildcard fast/rtl/*.patch))
FAST_INPUTS = $(sort $(shell find rtl tests models -type f)) $(FAST_PATCHES)
FAST_MAKE = $(MAKE) --no-print-directory GRADE=fast

.PHONY: fast-sources
fast-sources: $(FAST_BUILD)/sources.done

# the copy is redone when a source or patch changes in content, comes or goes
$(FAST_BUILD)/sources.md5: FORCE
	@mkdir -p $(FAST_BUILD)
	@md5sum $(FAST_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "fast-sources: inputs changed"; fi

# every hunk must apply exactly, as for the ECO's copy
$(FAST_BUILD)/sources.done: $(FAST_BUILD)/sources.md5
	@rm -rf $(FAST_SOURCES) $@
	@mkdir -p $(FAST_SOURCES)
	cp -R rtl tests models $(FAST_SOURCES)/
	@for file in $(FAST_PATCHES); do \
	  echo "fast-sources: $$file"; \
	  patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(FAST_SOURCES) -i $(abspath .)/$$file < /dev/null || exit 1; \
	done
	touch $@

# the grade's stages and views under the released rules: make fast-place,
# fast-route, fast-views and so on; make fast builds its GDS and views
FAST_TARGETS := synth synth-units floorplan place cts route final gds views placement-units unit-slack
.PHONY: fast $(addprefix fast-,$(FAST_TARGETS))
$(addprefix fast-,$(FAST_TARGETS)): fast-sources
	@$(FAST_MAKE) $(patsubst fast-%,%,$@)

fast: fast-gds fast-views
