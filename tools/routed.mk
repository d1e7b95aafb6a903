.PHONY: equiv-routed views

# steps that CI runs after the final layout stage
ROUTED_EQUIV_STEPS := equiv-routed views

ROUTED_LAYOUT_DIR := $(or $(LAYOUT_DIR),build/layout)
ROUTED_NETLIST ?= $(ROUTED_LAYOUT_DIR)/final.v

$(ROUTED_LAYOUT_DIR)/final.v: $(ROUTED_LAYOUT_DIR)/final.def ;

# equivalence of the routed netlist with the RTL
# The routed netlist is proved equal to the synthesized netlist that the layout started from,
# and that netlist is proved equal to the RTL by the synthesis check. A direct proof against
# the RTL ended without an answer, because layout copies clock gates for each group.
# The RTL ties scan_out low while the routed chains drive it, so both copies lose that port.
# Filler and tap cells have no Liberty view and are dropped by the job, and tie, buffer,
# delay, clock-tree and clock-gate cells are compared as the logic that they are.
ROUTED_EQUIV_DIR := build/routed_equiv/run
ROUTED_EQUIV_JOB := tools/equiv/$(TOP).routed.yaml
ROUTED_LAYOUT_STAMP ?= $(ROUTED_LAYOUT_DIR)/1_floorplan.inputs

equiv-routed: $(EQUIV_DIR)/verdict $(ROUTED_EQUIV_DIR)/verdict

build/routed_equiv/inputs.sha256: $(ROUTED_NETLIST) $(SYNTH_NETLIST) $(ROUTED_LAYOUT_STAMP) $(ROUTED_EQUIV_JOB) FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(filter-out FORCE,$^))

# $(1) the check's folder, $(2) the synthesized netlist, $(3) the routed or patched netlist
define equiv_with_synth
sed -e 's/, scan_out);$$/);/' -e 's/^ *output \[15:0\] scan_out;$$/ wire [15:0] scan_out;/' $(2) > $(1)/in/synth.v
sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[15:0\] scan_out;$$/ wire [15:0] scan_out;/' $(3) > $(1)/in/net.v
for netlist in synth net; do \
    grep -q '^ wire \[15:0\] scan_out;$$' $(1)/in/$$netlist.v && \
    ! grep -qE '^ *scan_out[,)]|, scan_out\)' $(1)/in/$$netlist.v || \
    { echo "scan_out is still a port of $$netlist.v"; exit 1; }; \
done
{ cat $(ROUTED_EQUIV_JOB); echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBERTY) $(MACRO_LIBERTY)))]"; } > $(1)/job.yaml
cd "$$(realpath $(1))" && /usr/bin/time -f 'wall %e s, peak %M kB' -o time.txt eqcheck --config job.yaml > eqcheck.log 2>&1; \
    status=$$?; grep 'Verdict' eqcheck.log; cat time.txt; exit $$status
grep -o 'Verdict: [A-Z ]*' $(1)/eqcheck.log > $(1)/verdict
endef

$(ROUTED_EQUIV_DIR)/verdict: build/routed_equiv/inputs.sha256
	rm -rf $(ROUTED_EQUIV_DIR)
	mkdir -p $(ROUTED_EQUIV_DIR)/in
	grep -q "^$$(sha256sum $(SYNTH_NETLIST) | cut -d ' ' -f 1) " $(ROUTED_LAYOUT_STAMP) || \
	    { echo "the layout did not start from $(SYNTH_NETLIST)"; exit 1; }
	$(call equiv_with_synth,$(ROUTED_EQUIV_DIR),$(SYNTH_NETLIST),$(ROUTED_NETLIST))

# hand-off views
# Each corner's timing view and parasitics come from a session with that corner alone, and
# the reads back run in the open tool, so that another reader parses every view.
VIEWS_DIR := build/views
VIEWS_DATABASE ?= $(ROUTED_LAYOUT_DIR)/7_final.odb
VIEWS_GDS ?= $(ROUTED_LAYOUT_DIR)/final.gds
VIEWS_TOOL := laypnr -exit -no_splash -threads 4
VIEWS_CHECK_TOOL := openroad -exit -no_splash -threads 4
VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),.lef .v .func.sdc .shift.sdc .slow.lib .fast.lib .slow.spef .fast.spef .gds)
export VIEWS_DATABASE VIEWS_DIR

$(ROUTED_LAYOUT_DIR)/7_final.odb: $(ROUTED_LAYOUT_DIR)/final.def ;

views: $(VIEWS_DIR)/checked

$(VIEWS_DIR)/inputs.sha256: $(VIEWS_DATABASE) $(VIEWS_GDS) flow/views.tcl flow/settings.tcl \
    constraints/func.sdc constraints/shift.sdc constraints/views.sdc FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(filter-out FORCE,$^))

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).func.sdc $(VIEWS_DIR)/$(TOP).shift.sdc $(VIEWS_DIR)/ports.txt &: \
    $(VIEWS_DIR)/inputs.sha256
	VIEW=abstract $(VIEWS_TOOL) flow/views.tcl > $(VIEWS_DIR)/abstract.log 2>&1 || \
	    { tail -n 5 $(VIEWS_DIR)/abstract.log; exit 1; }

$(VIEWS_DIR)/$(TOP).%.lib $(VIEWS_DIR)/$(TOP).%.spef: $(VIEWS_DIR)/inputs.sha256
	VIEW=$* $(VIEWS_TOOL) flow/views.tcl > $(VIEWS_DIR)/$*.log 2>&1 || \
	    { tail -n 5 $(VIEWS_DIR)/$*.log; exit 1; }

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_DIR)/inputs.sha256
	ln -sfn $(abspath $(VIEWS_GDS)) $@

$(VIEWS_DIR)/checked: $(VIEWS_DIR)/inputs.sha256 $(VIEWS) $(VIEWS_DIR)/ports.txt
	rm -f $@
	for view in $(VIEWS); do test -s $$view || { echo "empty view: $$view"; exit 1; }; done
	for check in check_netlist check_model; do \
	    VIEW=$$check $(VIEWS_CHECK_TOOL) flow/views.tcl > $(VIEWS_DIR)/$$check.log 2>&1 || \
	        { tail -n 5 $(VIEWS_DIR)/$$check.log; exit 1; }; \
	done
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    tops = [cell.name for cell in layout.top_cells()]; print("GDS top cells:", tops); sys.exit(tops != [sys.argv[2]])' $(VIEWS_DIR)/$(TOP).gds $(TOP)
	grep -h -E '^(signal ports|netlist ports|abstract pins|slow timing|fast timing|outputs timed|pins without)' \
	    $(VIEWS_DIR)/abstract.log $(VIEWS_DIR)/check_netlist.log $(VIEWS_DIR)/check_model.log | tee $@
