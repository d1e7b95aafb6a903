# Release 1.1: the functional ECO (doc/spec.rst, Corrected-error report)
# The released RTL, bench, constraints and flow stay as they are. The patches in eco/ are
# applied to a copy under build/eco/src, which is synthesized as the ECO's netlist.
.PHONY: eco-src eco-synth eco-sim

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_BENCH := $(addprefix $(ECO_SRC)/,$(BENCH))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

# the patched copy is made again whenever a patch or a file under it changes
$(ECO_DIR)/src.inputs: $(ECO_PATCHES) $(RTL) $(BENCH) $(wildcard tests/cases/*.svh) FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(filter-out FORCE,$^))

$(ECO_DIR)/src.done: $(ECO_DIR)/src.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s -F 0 < $$patch; done
	touch $@

eco-src: $(ECO_DIR)/src.done

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_DIR)/src.done FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(ECO_RTL) constraints/func.sdc tools/synth.tcl)

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO_SYNTH_DIR)/stages
	gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) $(ECO_RTL) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log | { grep -E '^(ERROR|Note: \[FLOW-04)' || true; }
	test -s $@

eco-synth: $(ECO_SYNTH_NETLIST)

# one bench run of the patched RTL and bench, for example make eco-sim TEST=corrected SEED=2
eco-sim: $(ECO_DIR)/src.done
	mkdir -p $(ECO_DIR)/sim
	poppy sim $(ECO_RTL) $(MACRO_MODEL) +define+WHITE_BOX $(ECO_BENCH) -v $(CELL_MODELS) -I $(ECO_SRC)/tests/cases \
	    --top $(BENCH_TOP) --seed $(or $(SEED),1) +test=$(TEST) $(if $(SEED),+seed=$(SEED)) 2>&1 | tee $(ECO_DIR)/sim/$(TEST).log
	tail -n 1 $(ECO_DIR)/sim/$(TEST).log | grep -q '^BENCH PASS'

# the white-box run at two seeds
.PHONY: eco-white-box
eco-white-box: $(ECO_DIR)/src.done
	for seed in 1 2; do $(MAKE) --no-print-directory eco-sim TEST=corrected SEED=$$seed > $(ECO_DIR)/white_box.$$seed.log 2>&1 || \
	    { tail -n 20 $(ECO_DIR)/white_box.$$seed.log; exit 1; }; echo "seed $$seed: $$(tail -n 1 $(ECO_DIR)/sim/corrected.log)"; done

# the ECO's design description for sign-off: the release's, on the patched copy
# Its twelve runs check the new registers from the ports. The run that looks inside the
# block (+test=corrected) needs WHITE_BOX and is run by eco-sim and eco-white-box only.
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_BENCH_RUNS :=

$(ECO_DESIGN): design.json eco/design.py $(ECO_DIR)/src.done
	python3 eco/design.py design.json $(ECO_SRC) $@ --runs $(ECO_BENCH_RUNS)

# random and backpressure runs of the patched copy at every seed, and its listed failing runs
.PHONY: eco-seed-sweep eco-seed-pending

eco-seed-sweep: $(ECO_DIR)/src.done $(BENCH_PENDING)
	$(call bench_runs,release 1.1,$(ECO_RTL),$(ECO_BENCH),$(ECO_SRC)/tests/cases,$(SEEDS_DIR)/sweep/release-1.1,$(seed_list))

eco-seed-pending: $(ECO_DIR)/src.done $(BENCH_PENDING)
	$(call bench_runs,release 1.1,$(ECO_RTL),$(ECO_BENCH),$(ECO_SRC)/tests/cases,$(SEEDS_DIR)/pending/release-1.1,$(call pending_list,release 1.1))
