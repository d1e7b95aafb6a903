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

# The runs that look inside the block need WHITE_BOX, so sign-off's bench cannot hold them;
# they run here at two seeds each, with the handshake words watched.
WHITE_BOX_TESTS := corrected answer_word
.PHONY: white-box
white-box:
	mkdir -p $(SIM_DIR)
	for test in $(WHITE_BOX_TESTS); do for seed in 1 2; do \
	    log=$(SIM_DIR)/white_box.$$test.$$seed.log; \
	    poppy sim $(RTL) $(MACRO_MODEL) +define+WHITE_BOX $(BENCH) -v $(CELL_MODELS) -I tests/cases --top $(BENCH_TOP) \
	        --seed $$seed +test=$$test +seed=$$seed > $$log 2>&1 || true; \
	    tail -n 1 $$log | grep -q '^BENCH PASS' || { tail -n 20 $$log; exit 1; }; \
	    echo "$$test, seed $$seed: $$(tail -n 1 $$log)"; \
	done; done

# bench runs at many seeds, one at a time on one core
SEEDS_DIR := build/seeds
SEEDS ?= $(shell seq 1 24)
SEED_TESTS ?= random backpressure
SEED_SIM := poppy sim --threads 1 --build-threads 1

# runs that fail on an RTL, a line each, for example
# +test=random +seed=6 | rtl | the run's first failure message
# Sign-off takes a file tb/pending for its own list of open items beside signoff/pending and refuses
# to run with both, so this list has another name.
BENCH_PENDING := tb/pending_runs

# Two seeds of one run must give different traffic, and one seed the same traffic twice. The
# backpressure run is used because its lines are fixed, so only the generators can tell its seeds apart.
.PHONY: seed-check seed-sweep seed-pending

seed-check:
	rm -rf $(SEEDS_DIR)/check
	mkdir -p $(SEEDS_DIR)/check
	for run in 1 2 1-again; do \
	    $(SEED_SIM) $(RTL) $(MACRO_MODEL) $(BENCH) -v $(CELL_MODELS) -I tests/cases --top $(BENCH_TOP) \
	        +test=backpressure +seed=$${run%-again} > $(SEEDS_DIR)/check/seed-$$run.log 2>&1 || true; \
	done
	@for run in 1 2 1-again; do \
	    digest=$$(sed -n 's/^INFO traffic digest \([0-9a-f]\{16\}\) .*/\1/p' $(SEEDS_DIR)/check/seed-$$run.log); \
	    test -n "$$digest" || { echo "seed $$run: no traffic digest"; tail -n 5 $(SEEDS_DIR)/check/seed-$$run.log; exit 1; }; \
	    echo "seed $$run: traffic digest $$digest" | tee -a $(SEEDS_DIR)/check/digests.txt; \
	done
	@cd $(SEEDS_DIR)/check && set -- $$(cut -d' ' -f5 digests.txt); \
	test "$$1" = "$$3" || { echo "FAIL: seed 1 gave other traffic when run again"; exit 1; }; \
	test "$$1" != "$$2" || { echo "FAIL: seeds 1 and 2 gave the same traffic"; exit 1; }; \
	echo "PASS: seeds 1 and 2 gave different traffic, and seed 1 the same twice"

# Each run's result, pass or its first failure, is held to the list of failing runs. A listed run
# must fail with the listed message, so a line goes once its run passes, and a run that fails
# unlisted fails the target.
# $(1) release, $(2) RTL files, $(3) bench files, $(4) case folder, $(5) output folder, $(6) shell
# command that prints the runs' plusargs, one run a line
define bench_runs
rm -rf $(5)
mkdir -p $(5)
$(6) > $(5)/runs.txt
while read -r plusargs; do \
    log=$(5)/$$(echo $$plusargs | tr -d + | tr ' =' '.-').log; \
    $(SEED_SIM) $(2) $(MACRO_MODEL) $(3) -v $(CELL_MODELS) -I $(4) --top $(BENCH_TOP) $$plusargs > $$log 2>&1 || true; \
    if tail -n 1 $$log | grep -q '^BENCH PASS$$'; then \
        result=pass; \
    else \
        result=$$(sed -n 's/^BENCH FAIL cycle [0-9]*: //p' $$log | head -n 1); \
        result=$${result:-no verdict: $$(tail -n 1 $$log)}; \
    fi; \
    echo "$$plusargs | $(1) | $$result" | tee -a $(5)/results.txt; \
done < $(5)/runs.txt
@test -s $(5)/runs.txt || echo "$(1): no runs"
@status=0; \
touch $(5)/results.txt; \
while read -r line; do \
    plusargs=$${line%% | *}; result=$${line#* | * | }; \
    listed=$$(awk -v run="$$plusargs | $(1) | " 'index($$0, run) == 1 { print substr($$0, length(run) + 1); exit }' $(BENCH_PENDING)); \
    if [ "$$result" = pass ] && [ -n "$$listed" ]; then \
        echo "$$plusargs passes on $(1), so its $(BENCH_PENDING) line must go"; status=1; \
    elif [ "$$result" != pass ] && [ -z "$$listed" ]; then \
        echo "$$plusargs fails on $(1) and is not listed in $(BENCH_PENDING)"; status=1; \
    elif [ "$$result" != pass ] && [ "$$result" != "$$listed" ]; then \
        echo "$$plusargs fails on $(1) with another message than $(BENCH_PENDING) lists"; status=1; \
    fi; \
done < $(5)/results.txt; \
echo "$(1): $$(grep -c ' | pass$$' $(5)/results.txt) passed, $$(grep -vc ' | pass$$' $(5)/results.txt) failed"; \
exit $$status
endef

seed_list = for test in $(SEED_TESTS); do for seed in $(SEEDS); do echo "+test=$$test +seed=$$seed"; done; done
pending_list = { grep ' | $(1) | ' $(BENCH_PENDING) || true; } | cut -d'|' -f1 | sed 's/ *$$//'

seed-sweep: $(BENCH_PENDING)
	$(call bench_runs,rtl,$(RTL),$(BENCH),tests/cases,$(SEEDS_DIR)/sweep,$(seed_list))

seed-pending: $(BENCH_PENDING)
	$(call bench_runs,rtl,$(RTL),$(BENCH),tests/cases,$(SEEDS_DIR)/pending,$(call pending_list,rtl))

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

routed-slack: $(LAYOUT_DIR)/6_eco.odb
	$(call routed_slack,$(LAYOUT_DIR)/6_eco.log,routed,after routing and the routed ECO)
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
