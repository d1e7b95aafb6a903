.PHONY: views-shift views-shift-check

# shift-mode timing views of the final layout, with the parasitics of the functional views
# Static pattern rules keep the general rules of the functional views from taking these files.
SHIFT_CORNERS := slow fast
SHIFT_VIEWS := $(foreach corner,$(SHIFT_CORNERS),$(VIEWS_DIR)/$(TOP).shift_$(corner).lib)
SHIFT_VIEW_STAMPS := $(foreach corner,$(SHIFT_CORNERS),$(VIEWS_DIR)/shift_inputs.$(corner).sha256)
SHIFT_VIEWS_TOOL := laypnr -exit -no_splash -threads 2

views-shift: $(SHIFT_VIEWS)

$(SHIFT_VIEW_STAMPS): $(VIEWS_DIR)/shift_inputs.%.sha256: $(VIEWS_DATABASE) $(VIEWS_DIR)/$(TOP).%.spef \
    scripts/views_shift.tcl constraints/views_shift.sdc flow/settings.tcl FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(filter-out FORCE,$^))

$(SHIFT_VIEWS): $(VIEWS_DIR)/$(TOP).shift_%.lib: $(VIEWS_DIR)/shift_inputs.%.sha256
	CORNER=$* $(SHIFT_VIEWS_TOOL) scripts/views_shift.tcl > $(VIEWS_DIR)/shift_$*.log 2>&1 || \
	    { tail -n 5 $(VIEWS_DIR)/shift_$*.log; exit 1; }
	grep '^register clock pins' $(VIEWS_DIR)/shift_$*.log
	test -s $@

# each shift view against the block's own timing in shift mode at its corner, one corner and
# load a session
# The open timer passes no rising edge through a clock gate whose test enable is held high,
# and so loses most registers in shift mode. The block is therefore timed in the layout tool,
# which passes the edge, and the views are read back in the open timer.
SHIFT_BLOCK_TIMER := laypnr -exit -no_splash -threads 2
SHIFT_VIEW_TIMER := sta -no_splash -exit -threads 2
SHIFT_BLOCK_STAMPS := $(foreach corner,$(SHIFT_CORNERS),$(INTEGRATION_DIR)/shift_block.$(corner).sha256)
shift_block = $(foreach condition,$(LIBERTY_CONDITIONS),$(INTEGRATION_DIR)/liberty_block.shift_$(1).$(condition).txt)
SHIFT_BLOCK_TABLES := $(foreach corner,$(SHIFT_CORNERS),$(call shift_block,$(corner)))
SHIFT_CHECK_STAMPS := $(foreach corner,$(SHIFT_CORNERS),$(INTEGRATION_DIR)/shift_view.$(corner).sha256)
SHIFT_VERDICTS := $(foreach corner,$(SHIFT_CORNERS),$(INTEGRATION_DIR)/compare_liberty.shift_$(corner).verdict)

views-shift-check: $(SHIFT_VERDICTS)

$(SHIFT_BLOCK_STAMPS): $(INTEGRATION_DIR)/shift_block.%.sha256: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).%.spef \
    constraints/views_shift.sdc scripts/compare_liberty.tcl flow/settings.tcl FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(filter-out FORCE,$^))

$(call shift_block,slow): $(INTEGRATION_DIR)/shift_block.slow.sha256
$(call shift_block,fast): $(INTEGRATION_DIR)/shift_block.fast.sha256
$(SHIFT_BLOCK_TABLES): $(INTEGRATION_DIR)/liberty_block.shift_%.txt:
	stem=$*; MODE=shift CORNER=$${stem%%.*} CONDITION=$${stem#*.} SIDE=block $(SHIFT_BLOCK_TIMER) scripts/compare_liberty.tcl \
	    > $(INTEGRATION_DIR)/liberty_block.shift_$*.log 2>&1 || { tail -n 5 $(INTEGRATION_DIR)/liberty_block.shift_$*.log; exit 1; }
	grep '^register clock pins' $(INTEGRATION_DIR)/liberty_block.shift_$*.log

$(SHIFT_CHECK_STAMPS): $(INTEGRATION_DIR)/shift_view.%.sha256: $(VIEWS_DIR)/$(TOP).shift_%.lib $(VIEWS_DIR)/$(TOP).v \
    scripts/compare_liberty.tcl FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(filter-out FORCE,$^))

$(INTEGRATION_DIR)/compare_liberty.shift_slow.verdict: $(call shift_block,slow)
$(INTEGRATION_DIR)/compare_liberty.shift_fast.verdict: $(call shift_block,fast)
$(SHIFT_VERDICTS): $(INTEGRATION_DIR)/compare_liberty.shift_%.verdict: $(INTEGRATION_DIR)/shift_view.%.sha256
	rm -f $@ $(INTEGRATION_DIR)/compare_liberty.shift_$*.rpt
	status=0; MODE=shift CORNER=$* SIDE=view $(SHIFT_VIEW_TIMER) scripts/compare_liberty.tcl \
	    > $(INTEGRATION_DIR)/compare_liberty.shift_$*.log 2>&1 || status=$$?; \
	    grep -A 24 '^Largest' $(INTEGRATION_DIR)/compare_liberty.shift_$*.rpt; tail -n 1 $(INTEGRATION_DIR)/compare_liberty.shift_$*.log; \
	    exit $$status
	tail -n 1 $(INTEGRATION_DIR)/compare_liberty.shift_$*.log > $@

# the manifest of the hand-off views stamps these views too, once they have passed
$(VIEWS_DIR)/manifest.txt: $(SHIFT_VERDICTS)
