# synthesis
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS := $(RTL) constraints/func.sdc tools/synth.tcl

$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(SYNTH_INPUTS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log | { grep -E '^(ERROR|Note: \[FLOW-04)' || true; }
	test -s $@

# equivalence of the synthesized netlist with the RTL
# eqcheck refuses paths through links and inputs beside its job, so it runs in the real
# folder with the netlists one folder below.
EQUIV_DIR := $(SYNTH_DIR)/equiv
EQUIV_LIBERTY := $(foreach vt,R L SL,$(foreach group,SIMPLE INVBUF AO OA SEQ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))

$(EQUIV_DIR)/verdict: $(SYNTH_NETLIST) tools/equiv/$(TOP).yaml
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) -G ENTRIES_PER_LEVEL=8 $(addprefix --lib ,$(EQUIV_LIBERTY) $(MACRO_LIBERTY)) \
	    --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL) 2> $(EQUIV_DIR)/ref.log
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	{ cat tools/equiv/$(TOP).yaml; echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBERTY) $(MACRO_LIBERTY)))]"; } > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; grep 'Verdict' eqcheck.log; exit $$status
	grep -o 'Verdict: [A-Z ]*' $(EQUIV_DIR)/eqcheck.log > $@

# simulation of one bench run, for example make sim TEST=random SEED=2
SIM_DIR := build/sim
TEST ?= workload
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

sim:
	mkdir -p $(SIM_DIR)
	poppy sim $(RTL) $(MACRO_MODEL) $(BENCH) -v $(CELL_MODELS) -I tests/cases --top $(BENCH_TOP) \
	    --seed $(or $(SEED),1) +test=$(TEST) $(if $(SEED),+seed=$(SEED)) 2>&1 | tee $(SIM_DIR)/$(TEST).log
	tail -n 1 $(SIM_DIR)/$(TEST).log | grep -q '^BENCH PASS'

# worst setup slack after placement, held to signoff/pending
# A negative slack passes only while the pending list has a placed_setup_slack row, and the
# row must go once the slack is met.
ifdef LAYOUT_DIR
PLACED_SLACK_TARGET := placed-slack

placed-slack: $(LAYOUT_DIR)/4_place.odb
	@slack=$$(sed -n 's/^worst slack max //p' $(LAYOUT_DIR)/4_place.log | tail -n 1); \
	test -n "$$slack"; \
	echo "worst setup slack after placement: $$slack ps"; \
	if awk "BEGIN { exit !($$slack < 0) }"; then \
	    grep -q '^placed_setup_slack ' signoff/pending || { echo "not listed in signoff/pending"; exit 1; }; \
	else \
	    ! grep -q '^placed_setup_slack ' signoff/pending || { echo "met, so its signoff/pending row must go"; exit 1; }; \
	fi

# worst setup and hold slack after detailed routing, held to signoff/pending the same way
ROUTED_SLACK_TARGET := routed-slack

routed-slack: $(LAYOUT_DIR)/6_route.odb
	@for check in max min; do \
	    case $$check in max) key=routed_setup_slack ;; min) key=routed_hold_slack ;; esac; \
	    slack=$$(sed -n "s/^worst slack $$check //p" $(LAYOUT_DIR)/6_route.log | tail -n 1); \
	    test -n "$$slack"; \
	    echo "worst $$check slack after routing: $$slack ps"; \
	    if awk "BEGIN { exit !($$slack < 0) }"; then \
	        grep -q "^$$key " signoff/pending || { echo "not listed in signoff/pending"; exit 1; }; \
	    else \
	        ! grep -q "^$$key " signoff/pending || { echo "met, so its signoff/pending row must go"; exit 1; }; \
	    fi; \
	done
endif
