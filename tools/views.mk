.PHONY: views-check port-latency

# checks of the hand-off views and the port clock latency table, on the final layout
VIEWS_CHECK_STEPS := views-check port-latency

INTEGRATION_DIR := build/integration
INTEGRATION_TIMER := sta -no_splash -exit -threads 4
INTEGRATION_TOOL := laypnr -exit -no_splash -threads 4
LIBERTY_CONDITIONS := bare loaded
LAYOUT_RUN ?= $(notdir $(ROUTED_LAYOUT_DIR))
export INTEGRATION_DIR

views-check: $(INTEGRATION_DIR)/compare_liberty.slow.verdict $(INTEGRATION_DIR)/compare_liberty.fast.verdict \
    $(INTEGRATION_DIR)/check_abstract.verdict $(VIEWS_DIR)/manifest.txt

# the run, commit and checksums that every delivered view is stamped with
$(VIEWS_DIR)/manifest.txt: $(VIEWS_DIR)/checked
	{ echo "layout run: $(LAYOUT_RUN)"; echo "commit: $$(git rev-parse HEAD)"; \
	  echo "database:"; sha256sum $(VIEWS_DATABASE) $(ROUTED_LAYOUT_DIR)/final.def; \
	  echo "views:"; sha256sum $(filter-out %.gds,$(VIEWS)) $(SHIFT_VIEWS) $(VIEWS_GDS); } > $@.tmp
	mv $@.tmp $@
	cat $@

# each Liberty view against the block's own timing at its corner, one corner and load a session
liberty_block = $(foreach condition,$(LIBERTY_CONDITIONS),$(INTEGRATION_DIR)/liberty_block.$(1).$(condition).txt)

$(INTEGRATION_DIR)/liberty_block.%.txt: $(VIEWS_DIR)/checked scripts/compare_liberty.tcl constraints/views.sdc
	@mkdir -p $(@D)
	stem=$*; CORNER=$${stem%%.*} CONDITION=$${stem#*.} SIDE=block $(INTEGRATION_TIMER) scripts/compare_liberty.tcl \
	    > $(INTEGRATION_DIR)/liberty_block.$*.log 2>&1 || { tail -n 5 $(INTEGRATION_DIR)/liberty_block.$*.log; exit 1; }

$(INTEGRATION_DIR)/compare_liberty.slow.verdict: $(call liberty_block,slow)
$(INTEGRATION_DIR)/compare_liberty.fast.verdict: $(call liberty_block,fast)
$(INTEGRATION_DIR)/compare_liberty.%.verdict: $(VIEWS_DIR)/checked scripts/compare_liberty.tcl
	CORNER=$* SIDE=view $(INTEGRATION_TIMER) scripts/compare_liberty.tcl > $(INTEGRATION_DIR)/compare_liberty.$*.log 2>&1; \
	    status=$$?; grep -A 24 '^Largest' $(INTEGRATION_DIR)/compare_liberty.$*.rpt; tail -n 1 $(INTEGRATION_DIR)/compare_liberty.$*.log; \
	    exit $$status
	tail -n 1 $(INTEGRATION_DIR)/compare_liberty.$*.log > $@

# abstract against the final DEF and GDS
$(INTEGRATION_DIR)/check_abstract.verdict: $(VIEWS_DIR)/checked $(ROUTED_LAYOUT_DIR)/final.def scripts/check_abstract.py
	@mkdir -p $(@D)
	python3 scripts/check_abstract.py --lef $(VIEWS_DIR)/$(TOP).lef --def $(ROUTED_LAYOUT_DIR)/final.def \
	    --gds $(VIEWS_DIR)/$(TOP).gds --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --report $(INTEGRATION_DIR)/check_abstract.rpt > $(INTEGRATION_DIR)/check_abstract.log 2>&1; \
	    status=$$?; tail -n 25 $(INTEGRATION_DIR)/check_abstract.log; exit $$status
	tail -n 1 $(INTEGRATION_DIR)/check_abstract.log > $@

# clock arrival at the registers behind each port, named with the layout's run (LAYOUT_RUN=route-06)
PORT_LATENCY := $(INTEGRATION_DIR)/port_latency.$(LAYOUT_RUN)

port-latency: $(PORT_LATENCY).rpt

$(PORT_LATENCY).%.txt: $(ROUTED_LAYOUT_DIR)/7_final.odb scripts/port_latency.tcl constraints/views.sdc
	@mkdir -p $(@D)
	STEP=$* LAYOUT_RUN=$(LAYOUT_RUN) LAYOUT_DIR=$(ROUTED_LAYOUT_DIR) $(INTEGRATION_TOOL) scripts/port_latency.tcl \
	    > $(PORT_LATENCY).$*.log 2>&1 || { tail -n 5 $(PORT_LATENCY).$*.log; exit 1; }

$(PORT_LATENCY).rpt: $(PORT_LATENCY).slow.txt $(PORT_LATENCY).fast.txt
	STEP=table LAYOUT_RUN=$(LAYOUT_RUN) LAYOUT_DIR=$(ROUTED_LAYOUT_DIR) tclsh scripts/port_latency.tcl
	sed -n '4,/^$$/p' $@
