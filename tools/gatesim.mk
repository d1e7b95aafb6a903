# gate-level simulation of the routed netlist
GATESIM_DIR := build/gatesim
GATESIM_SOURCE := $(or $(LAYOUT_DIR),build/layout)/final.v
GATESIM_NETLIST := $(GATESIM_DIR)/final.v
GATESIM_THREADS ?= 4
GATESIM_CELL_DIR := $(PLATFORM_DIR)/verilog/stdcell
GATESIM_KIT_MODELS := $(wildcard $(GATESIM_CELL_DIR)/asap7sc7p5t_*_RVT_*.v) $(GATESIM_CELL_DIR)/empty.v
GATESIM_VT_MODELS := $(foreach vt,L SL,$(foreach model,$(GATESIM_KIT_MODELS),$(GATESIM_DIR)/cells/$(basename $(notdir $(model)))_$(vt).v))
GATESIM_MODELS := $(GATESIM_KIT_MODELS) $(GATESIM_VT_MODELS)
GATESIM_SIM := poppy sim --threads $(GATESIM_THREADS) --build-threads $(GATESIM_THREADS) -nospecify --timescale 1ns/1ps -I tb/gate \
    $(MACRO_MODEL) $(addprefix -v ,$(GATESIM_MODELS))
GATESIM_BROKEN_CHAIN := 7

# steps that CI runs after the final layout stage
GATESIM_STEPS := scan-flush reset-x scan-flush-broken reset-x-broken

.PHONY: scan-flush reset-x scan-flush-broken reset-x-broken

# The kit models only the RVT cells. The LVT and SLVT cells have the same function, so their
# models are the RVT ones under the other names.
$(GATESIM_DIR)/cells/%_L.v: $(GATESIM_CELL_DIR)/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(GATESIM_DIR)/cells/%_SL.v: $(GATESIM_CELL_DIR)/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# The layout is rebuilt in place, so the tests run on a copy.
$(GATESIM_NETLIST): $(GATESIM_SOURCE) FORCE
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(GATESIM_DIR)/chains.svh: $(GATESIM_NETLIST) tb/gate/scan_chains.py $(GATESIM_KIT_MODELS)
	python3 tb/gate/scan_chains.py $< --models $(GATESIM_KIT_MODELS) $(MACRO_MODEL) --table $@ \
	    | tee $(GATESIM_DIR)/chains.rpt

scan-flush: $(GATESIM_DIR)/chains.svh $(GATESIM_VT_MODELS)
	$(GATESIM_SIM) -I $(GATESIM_DIR) tb/gate/scan_flush_tb.sv $(GATESIM_NETLIST) --top scan_flush_tb \
	    > $(GATESIM_DIR)/scan_flush.log 2>&1 || { tail -n 40 $(GATESIM_DIR)/scan_flush.log; exit 1; }
	sed -n '/^chain  netlist/,$$p' $(GATESIM_DIR)/scan_flush.log
	grep -q '^SCAN FLUSH PASS$$' $(GATESIM_DIR)/scan_flush.log

# The reset run is made with the payload inputs low and again with them unknown.
reset-x: $(GATESIM_NETLIST) $(GATESIM_VT_MODELS)
	for payload in zero unknown; do \
	    option=$$(test $$payload = zero || echo +unknown_payload); \
	    $(GATESIM_SIM) tb/gate/reset_x_tb.sv $(GATESIM_NETLIST) --top reset_x_tb $$option \
	        > $(GATESIM_DIR)/reset_x_$$payload.log 2>&1 || { tail -n 40 $(GATESIM_DIR)/reset_x_$$payload.log; exit 1; }; \
	    echo "payload inputs $$payload:"; \
	    grep -E '^(core clock|ring clock|unknown samples|RESET X)' $(GATESIM_DIR)/reset_x_$$payload.log; \
	    grep -q '^RESET X PASS$$' $(GATESIM_DIR)/reset_x_$$payload.log || exit 1; \
	done

# Negative runs pass only when the check fails for the reason planted: the flush on a copy
# whose chain has one SI tied low, and the reset check with the resets never asserted.
scan-flush-broken: $(GATESIM_DIR)/chains.svh $(GATESIM_VT_MODELS)
	mkdir -p $(GATESIM_DIR)/broken
	python3 tb/gate/scan_chains.py $(GATESIM_NETLIST) --models $(GATESIM_KIT_MODELS) $(MACRO_MODEL) \
	    --break-chain $(GATESIM_BROKEN_CHAIN) --broken $(GATESIM_DIR)/broken/final.v | tail -n 1
	! $(GATESIM_SIM) -I $(GATESIM_DIR) tb/gate/scan_flush_tb.sv $(GATESIM_DIR)/broken/final.v --top scan_flush_tb \
	    > $(GATESIM_DIR)/broken/scan_flush.log 2>&1
	grep -E '^(ERROR|shift cycles|SCAN FLUSH)' $(GATESIM_DIR)/broken/scan_flush.log
	grep -q '^ERROR: .*chain $(GATESIM_BROKEN_CHAIN): scan_out known after' $(GATESIM_DIR)/broken/scan_flush.log
	grep -q '^SCAN FLUSH FAIL$$' $(GATESIM_DIR)/broken/scan_flush.log

reset-x-broken: $(GATESIM_NETLIST) $(GATESIM_VT_MODELS)
	mkdir -p $(GATESIM_DIR)/broken
	! $(GATESIM_SIM) tb/gate/reset_x_tb.sv $(GATESIM_NETLIST) --top reset_x_tb +no_reset \
	    > $(GATESIM_DIR)/broken/reset_x.log 2>&1
	grep -E '^(ERROR|unknown samples|RESET X)' $(GATESIM_DIR)/broken/reset_x.log
	grep -q '^ERROR: .*samples with an unknown control output' $(GATESIM_DIR)/broken/reset_x.log
	grep -q '^RESET X FAIL$$' $(GATESIM_DIR)/broken/reset_x.log
