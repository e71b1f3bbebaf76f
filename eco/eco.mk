# the frozen RTL, tests and models stay as released; the ECO builds from a
# copy of them with every patch of eco/ applied in name order

ECO_BUILD := build/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS = $(sort $(shell find rtl tests models -type f)) $(ECO_PATCHES)

.PHONY: eco-sources
eco-sources: $(ECO_BUILD)/sources.done

# the copy is redone when a source or patch changes in content, comes or goes
$(ECO_BUILD)/sources.md5: FORCE
	@mkdir -p $(ECO_BUILD)
	@md5sum $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco-sources: inputs changed"; fi

# every hunk must apply exactly: a fuzzed hunk can land in the wrong place,
# and a patch that looks applied already is refused rather than reversed
$(ECO_BUILD)/sources.done: $(ECO_BUILD)/sources.md5
	@rm -rf $(ECO_SOURCES) $@
	@mkdir -p $(ECO_SOURCES)
	cp -R rtl tests models $(ECO_SOURCES)/
	@for file in $(ECO_PATCHES); do \
	  echo "eco-sources: $$file"; \
	  patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(ECO_SOURCES) -i $(abspath .)/$$file < /dev/null || exit 1; \
	done
	touch $@

# a mode's constraints are the ECO's own where eco/ holds them, else the release's
eco_mode_sdc = $(firstword $(wildcard eco/$(1).sdc) constraints/$(1).sdc)

# synthesis and lint of the copy
-include tools/eco.mk
