# A trial of the RTL at another core period, for a speed grade's target
# The committed constraints stay as they are. A copy under the trial's folder gets the
# period, the bounds of one period and the scan ports' 30% of it, and synthesis and the
# release's flow read that copy, for example
#   make trial-place trial-cts trial-release-timing TRIAL_PERIOD=800
.PHONY: trial-synth trial-place trial-cts trial-release-timing

TRIAL_PERIOD ?= 800
TRIAL_DIR ?= build/trial-$(TRIAL_PERIOD)
TRIAL_SDC := $(TRIAL_DIR)/run/constraints/func.sdc
TRIAL_SYNTH_DIR := $(TRIAL_DIR)/synth
TRIAL_NETLIST := $(TRIAL_SYNTH_DIR)/$(TOP).v
TRIAL_LAYOUT := LAYOUT_DIR=$(TRIAL_DIR)/layout LAYOUT_NETLIST=$(TRIAL_NETLIST) LAYOUT_SDC=$(TRIAL_SDC)

$(TRIAL_SDC): constraints/func.sdc
	mkdir -p $(@D)
	scan=$$(( $(TRIAL_PERIOD) * 3 / 10 )); \
	sed -e 's/^create_clock -name clk -period 901 /create_clock -name clk -period $(TRIAL_PERIOD) /' \
	    -e 's/^set_max_delay 901 /set_max_delay $(TRIAL_PERIOD) /' \
	    -e "s/-max 270 /-max $$scan /" $< > $@
	test $$(diff $< $@ | grep -c '^>') = 6

# synthesis reads constraints/func.sdc from the folder that it runs in
$(TRIAL_NETLIST): $(TRIAL_SDC) $(RTL) tools/synth.tcl
	mkdir -p $(@D)
	cd $(TRIAL_DIR)/run && gatesyn $(CURDIR)/tools/synth.tcl $(abspath $(TRIAL_SYNTH_DIR)) $(abspath $(RTL)) \
	    > $(abspath $(TRIAL_SYNTH_DIR))/synth.log 2>&1
	test -s $@

trial-synth: $(TRIAL_NETLIST)

# failing endpoints, and those within 50 ps of failing, by unit
trial-place: $(TRIAL_NETLIST)
	$(MAKE) --no-print-directory $(TRIAL_LAYOUT) $(TRIAL_DIR)/layout/4_place.odb
	$(TRIAL_LAYOUT) $(LAYOUT_TOOL) scripts/slack_by_unit.tcl > $(TRIAL_DIR)/layout/4_place.slack.log 2>&1
	mkdir -p $(TRIAL_DIR)/near
	$(TRIAL_LAYOUT) SLACK_LIMIT=50 REPORT_DIR=$(TRIAL_DIR)/near $(LAYOUT_TOOL) scripts/slack_by_unit.tcl \
	    > $(TRIAL_DIR)/near/4_place.slack.log 2>&1

# release 1.0's placement, synthesized for 901 ps, timed against the trial's constraints
# and the clock report of its tree before routing, in the trial's folder
trial-release-timing: $(TRIAL_SDC)
	mkdir -p $(TRIAL_DIR)/release
	LAYOUT_SDC=$(TRIAL_SDC) REPORT_DIR=$(TRIAL_DIR)/release $(LAYOUT_TOOL) scripts/slack_by_unit.tcl \
	    > $(TRIAL_DIR)/release/4_place.slack.log 2>&1
	cp $(LAYOUT_DIR)/5_cts.def $(TRIAL_DIR)/release/5_cts.def
	LAYOUT_DIR=$(TRIAL_DIR)/release CHECK_DEF=$(TRIAL_DIR)/release/5_cts.def $(LAYOUT_TOOL) scripts/clock_report.tcl \
	    > $(TRIAL_DIR)/release/clock_report.log 2>&1

trial-cts: trial-place
	$(TRIAL_LAYOUT) $(LAYOUT_TOOL) -log $(TRIAL_DIR)/layout/5_cts.log flow/cts.tcl
	$(TRIAL_LAYOUT) CHECK_STAGE=5_cts $(LAYOUT_TOOL) scripts/slack_by_unit.tcl > $(TRIAL_DIR)/layout/5_cts.slack.log 2>&1
	$(TRIAL_LAYOUT) CHECK_DEF=$(TRIAL_DIR)/layout/5_cts.def $(LAYOUT_TOOL) scripts/clock_report.tcl \
	    > $(TRIAL_DIR)/layout/clock_report.log 2>&1
