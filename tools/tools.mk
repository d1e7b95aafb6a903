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

# $(1) the check's folder, $(2) the synthesis folder, $(3) its netlist, $(4) the RTL files
define equiv_with_rtl
rm -rf $(1)
mkdir -p $(1)/in
gatesyn ref --top $(TOP) -G ENTRIES_PER_LEVEL=8 $(addprefix --lib ,$(EQUIV_LIBERTY) $(MACRO_LIBERTY)) \
    --findings $(1)/in/ref.found -o $(1)/in/ref.v $(4) 2> $(1)/ref.log
cp $(3) $(1)/in/net.v
cp -r $(2)/stages $(1)/in/stages
{ cat tools/equiv/$(TOP).yaml; echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBERTY) $(MACRO_LIBERTY)))]"; } > $(1)/job.yaml
cd "$$(realpath $(1))" && eqcheck --config job.yaml > eqcheck.log 2>&1; \
    status=$$?; grep 'Verdict' eqcheck.log; exit $$status
grep -o 'Verdict: [A-Z ]*' $(1)/eqcheck.log > $(1)/verdict
endef

$(EQUIV_DIR)/verdict: $(SYNTH_NETLIST) tools/equiv/$(TOP).yaml
	$(call equiv_with_rtl,$(EQUIV_DIR),$(SYNTH_DIR),$(SYNTH_NETLIST),$(RTL))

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
	$(call routed_slack,$(LAYOUT_DIR)/6_route.log,routed,after routing)
endif

# $(1) the routing log, $(2) the start of the pending keys, $(3) the stage in the message
define routed_slack
@for check in max min; do \
    case $$check in max) key=$(2)_setup_slack ;; min) key=$(2)_hold_slack ;; esac; \
    slack=$$(sed -n "s/^worst slack $$check //p" $(1) | tail -n 1); \
    test -n "$$slack"; \
    echo "worst $$check slack $(3): $$slack ps"; \
    if awk "BEGIN { exit !($$slack < 0) }"; then \
        grep -q "^$$key " signoff/pending || { echo "not listed in signoff/pending"; exit 1; }; \
    else \
        ! grep -q "^$$key " signoff/pending || { echo "met, so its signoff/pending row must go"; exit 1; }; \
    fi; \
done
endef
