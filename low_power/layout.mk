# setup slack at SS of each clock gate's enable, read at the gate's own
# clock pin on the spin's clock tree stage with placement parasitics; gates
# that release 2.2's routed layout lacks are marked new
LOW_POWER_ENABLE_DIR = $(LOW_POWER_BUILD)/enable_slack
LOW_POWER_ENABLE_REFERENCE := build/broadcast/flow/def/6_final.def
ENABLE_DEF ?= $(LOW_POWER_BUILD)/flow/def/4_cts.def
ENABLE_SDC ?= fast/func.sdc

.PHONY: low-power-enable-slack
low-power-enable-slack: low-power-cts
	@mkdir -p $(LOW_POWER_ENABLE_DIR)
	@rm -f $(LOW_POWER_ENABLE_DIR)/gates.tsv
	@ENABLE_DEF=$(ENABLE_DEF) ENABLE_SDC=$(ENABLE_SDC) \
	ENABLE_REFERENCE_DEF=$(LOW_POWER_ENABLE_REFERENCE) ENABLE_OUT=$(LOW_POWER_ENABLE_DIR)/gates.tsv \
	  $(OPENROAD) -exit -no_init -no_splash -threads 4 flow/scripts/gate_enable_slack.tcl > $(LOW_POWER_ENABLE_DIR)/enable_slack.log 2>&1; \
	status=$$?; \
	if [ -s $(LOW_POWER_ENABLE_DIR)/gates.tsv ]; then \
	  awk -F'\t' 'NR == 1 || $$3 == "new"' $(LOW_POWER_ENABLE_DIR)/gates.tsv | column -t -s "$$(printf '\t')"; \
	  sed -n '/^enable slack:/,$$p' $(LOW_POWER_ENABLE_DIR)/enable_slack.log; \
	else \
	  tail -5 $(LOW_POWER_ENABLE_DIR)/enable_slack.log; \
	fi; \
	exit $$status

# the spin's placed layout by unit and its routed layout, for the documents
.PHONY: low-power-picture
low-power-picture:
	@mkdir -p $(LOW_POWER_BUILD)/pictures
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(LOW_POWER_BUILD)/flow/def/3_place.def PICTURE_PNG=$(abspath doc/images/low_power_placed.png) \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -threads 4 flow/scripts/picture.tcl > $(LOW_POWER_BUILD)/pictures/placed.log 2>&1
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(LOW_POWER_BUILD)/flow/def/6_final.def PICTURE_PNG=$(abspath doc/images/low_power_routed.png) \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -threads 4 flow/scripts/routed_picture.tcl > $(LOW_POWER_BUILD)/pictures/routed.log 2>&1
