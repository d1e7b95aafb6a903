# Release 1.1: the functional patch of the routed database (eco/netlist_patch.py)
# The routed netlist is written from the released database before fill and compared with the
# ECO's synthesized netlist. The patch is the list of edits that the ECO stage sources.
.PHONY: eco-routed-netlist eco-patch eco-patch-equiv

ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_ROUTED_DATABASE ?= $(or $(LAYOUT_DIR),build/layout)/6_route.odb
ECO_ROUTED_NETLIST := $(ECO_PATCH_DIR)/routed.v
ECO_PATCH := $(ECO_PATCH_DIR)/patch.tcl
ECO_PATCHED_NETLIST := $(ECO_PATCH_DIR)/patched.v
ECO_PATCH_LIBERTY := $(EQUIV_LIBERTY) $(MACRO_LIBERTY)
export ECO_ROUTED_DATABASE ECO_ROUTED_NETLIST

# read-only session on one thread
# The database is named in the stamp and not as a prerequisite, so that make never rebuilds
# the released layout for the patch.
$(ECO_PATCH_DIR)/routed.inputs: eco/write_netlist.tcl FORCE
	@mkdir -p $(@D)
	@test -s $(ECO_ROUTED_DATABASE) || { echo "no routed database $(ECO_ROUTED_DATABASE)"; exit 1; }
	@$(call stamp,$(ECO_ROUTED_DATABASE) eco/write_netlist.tcl)

$(ECO_ROUTED_NETLIST): $(ECO_PATCH_DIR)/routed.inputs
	laypnr -exit -no_splash -threads 1 eco/write_netlist.tcl > $(ECO_PATCH_DIR)/routed.log 2>&1 || \
	    { tail -n 5 $(ECO_PATCH_DIR)/routed.log; exit 1; }
	test -s $@

eco-routed-netlist: $(ECO_ROUTED_NETLIST)

$(ECO_PATCH) $(ECO_PATCHED_NETLIST) $(ECO_PATCH_DIR)/report.txt &: $(ECO_ROUTED_NETLIST) $(ECO_SYNTH_NETLIST) eco/netlist_patch.py
	python3 eco/netlist_patch.py --released $(ECO_ROUTED_NETLIST) --eco $(ECO_SYNTH_NETLIST) \
	    --liberty $(ECO_PATCH_LIBERTY) --out $(ECO_PATCH_DIR)

# every name that the patch takes from the database is looked up there
$(ECO_PATCH_DIR)/checked: $(ECO_PATCH) eco/check_patch.tcl
	ECO_PATCH=$(ECO_PATCH) laypnr -exit -no_splash -threads 1 eco/check_patch.tcl > $(ECO_PATCH_DIR)/check.log 2>&1 || \
	    { tail -n 25 $(ECO_PATCH_DIR)/check.log; exit 1; }
	grep -E '^(eco_[a-z]+|faults):' $(ECO_PATCH_DIR)/check.log | tee $@

eco-patch: $(ECO_PATCH_DIR)/checked

# equivalence of the patched netlist with the ECO's synthesized netlist
# The job of the routed check serves here too, because the patched netlist is the routed one
# with its scan chains, tap cells, buffers and copied clock gates. The synthesized netlist
# ties scan_out low while the chains drive it, so both copies lose that port.
ECO_EQUIV_NETLIST ?= $(ECO_PATCHED_NETLIST)
ECO_EQUIV_DIR ?= $(ECO_PATCH_DIR)/equiv
ECO_EQUIV_RUN := $(ECO_EQUIV_DIR)/run

eco-patch-equiv: $(ECO_EQUIV_RUN)/verdict

$(ECO_EQUIV_DIR)/inputs.sha256: $(ECO_EQUIV_NETLIST) $(ECO_SYNTH_NETLIST) $(ROUTED_EQUIV_JOB) FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(filter-out FORCE,$^))

$(ECO_EQUIV_RUN)/verdict: $(ECO_EQUIV_DIR)/inputs.sha256
	rm -rf $(ECO_EQUIV_RUN)
	mkdir -p $(ECO_EQUIV_RUN)/in
	$(call equiv_with_synth,$(ECO_EQUIV_RUN),$(ECO_SYNTH_NETLIST),$(ECO_EQUIV_NETLIST))
