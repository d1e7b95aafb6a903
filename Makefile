TOP := rottnest_mshr
SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth equiv sim model signoff signoff-sources early ci placed-slack routed-slack FORCE

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME PLATFORM_DIR
MACRO_LIBERTY := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

RTL := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
BENCH := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
MACRO_MODEL := model/fakeregfile_32x46.v

comma := ,
space := $(subst ,, )

# A stamp is rewritten only when the content of its inputs changes, so a stage reruns on a
# changed file and not on a newer date.
stamp = sha256sum $(1) | cmp -s - $@ || sha256sum $(1) > $@

all: synth

-include tools/layout.mk
include tools/tools.mk
-include tools/gatesim.mk
-include tools/routed.mk
-include tools/views.mk
-include tools/views_shift.mk
-include tools/trial.mk
-include model/model.mk
-include pictures.mk

synth: $(SYNTH_NETLIST)

equiv: $(EQUIV_DIR)/verdict

# sign-off
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF := signoff run -j 4
EARLY_INPUT ?= $(SYNTH_NETLIST)
LAYOUT_FINAL_TARGET ?= $(if $(LAYOUT_DIR),final)

signoff: $(SYNTH_NETLIST) $(LAYOUT_FINAL_TARGET)
	mkdir -p build/signoff
	$(SIGNOFF) $(SIGNOFF_CONFIG) 2>&1 | tee build/signoff/release.log | tail -n 1

# runs of a part of sign-off each write to a folder of their own
early: $(EARLY_INPUT)
	$(SIGNOFF) $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out build/signoff/early

signoff-sources:
	$(SIGNOFF) $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/sources

# continuous integration
# The source checks share no file with the layout, so they run beside the flow, whose steps
# run in order up to the routed layout. The checks of the final layout then run in lanes
# side by side, the steps of a lane in order. The early run judges the final layout's
# constraints.
CI_BESIDE := signoff-sources white-box seed-check seed-sweep seed-pending
CI_STEPS := synth $(LAYOUT_PLACED_TARGET) $(PLACED_SLACK_TARGET) equiv $(FLOORPLAN_CHECK_TARGET) \
    $(LAYOUT_ROUTED_TARGET) $(ROUTED_SLACK_TARGET)
CI_FINAL_STEPS := $(LAYOUT_FINAL_STEPS)
CI_LANES := early $(subst $(space),+,$(strip $(GATESIM_STEPS))) equiv-routed \
    $(subst $(space),+,$(strip views $(VIEWS_CHECK_STEPS)))
CI_DIR := build/ci

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@run() { \
	    for step in "$$@"; do \
	        status=0; \
	        $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1 || status=$$?; \
	        echo $$status > $(CI_DIR)/$$step.status; \
	    done; \
	}; \
	report() { \
	    echo "== $$1"; \
	    if [ "$$(cat $(CI_DIR)/$$1.status 2>/dev/null)" = 0 ]; then \
	        passed=$$((passed + 1)); tail -n 3 $(CI_DIR)/$$1.log; \
	    else \
	        failed=$$((failed + 1)); tail -n 40 $(CI_DIR)/$$1.log; echo "FAILED: $$1"; \
	    fi; \
	}; \
	passed=0; failed=0; \
	run $(CI_BESIDE) & \
	for step in $(CI_STEPS); do \
	    run $$step; report $$step; \
	done; \
	for step in $(CI_FINAL_STEPS); do \
	    run $$step; report $$step; \
	done; \
	for lane in $(CI_LANES); do \
	    run $${lane//+/ } & \
	done; \
	wait; \
	for step in $(subst +, ,$(CI_LANES)) $(CI_BESIDE); do \
	    report $$step; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary.txt; \
	test $$failed -eq 0
