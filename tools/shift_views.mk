# scan shift models of the alarm ECO at SS, TT and FF, beside its functional
# views; each corner in a laypnr session of its own, on the SPEF that the
# functional session of that corner extracted

ECO_SHIFT_VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEW_DIR)/osnr_monitor_shift_$(corner).lib)

eco-views: $(ECO_SHIFT_VIEW_FILES)

# the ECO's shift constraints find the release's beside them, so both are
# copied in the repository's layout, without the ports' driving cell
ECO_SHIFT_SDC := $(ECO_VIEW_DIR)/sdc/eco/shift.sdc
$(ECO_SHIFT_SDC): eco/shift.sdc $(wildcard constraints/*.sdc)
	@mkdir -p $(ECO_VIEW_DIR)/sdc/constraints $(@D)
	for file in constraints/*.sdc; do sed '/^set_driving_cell/d' $$file > $(ECO_VIEW_DIR)/sdc/constraints/$$(basename $$file); done
	sed '/^set_driving_cell/d' eco/shift.sdc > $@
	! grep -l set_driving_cell $(ECO_VIEW_DIR)/sdc/constraints/*.sdc $@

$(ECO_VIEW_DIR)/osnr_monitor_shift_%.lib: $(ECO_VIEW_DIR)/osnr_monitor_%.lib flow/scripts/views.tcl $(ECO_SHIFT_SDC)
	VIEW_MODE=shift VIEW_CORNER=$* VIEW_DIR=$(ECO_VIEW_DIR) VIEW_LEFS="$(VIEW_LEFS)" VIEW_LIBS="$(call view_libs,$*)" \
	VIEW_ODB=$(ECO_RESULTS)/6_final.odb VIEW_SDC=$(ECO_SHIFT_SDC) \
	$(ECO_LAYPNR) flow/scripts/views.tcl > $(ECO_VIEW_DIR)/views_shift_$*.log 2>&1 || (tail -20 $(ECO_VIEW_DIR)/views_shift_$*.log; exit 1)
	grep "^worst slack" $(ECO_VIEW_DIR)/views_shift_$*.log
