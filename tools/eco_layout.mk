# Release 1.1: the functional ECO on the released routed database (before fill)
# Each stage reruns when the content of its inputs changes, through a stamp of their
# checksums, as the release's stages do.
.DELETE_ON_ERROR:
.PHONY: eco-place eco-route eco-final

ECO_RELEASE_DIR := build/layout
ECO_LAYOUT_DIR := build/eco/layout
ECO_PATCH_TCL ?= build/eco/patch/patch.tcl
ECO_THREADS ?= 4
ECO_ROUTE_THREADS ?= 8
ECO_LAYOUT_TOOL := laypnr -exit -no_splash -threads $(ECO_THREADS)
ECO_ROUTE_TOOL := laypnr -exit -no_splash -threads $(ECO_ROUTE_THREADS)
ECO_SCRIPTS := eco/eco1.tcl eco/eco1_settings.tcl flow/settings.tcl
ECO_HOLD_OPTIONS := tools/eco_hold.tcl

# edits, scan, clock pins and placement
$(ECO_LAYOUT_DIR)/eco_place.inputs: $(ECO_SCRIPTS) $(ECO_PATCH_TCL) $(ECO_RELEASE_DIR)/6_route.odb FORCE | $(ECO_PATCH_DIR)/checked
	@mkdir -p $(@D)
	@$(call stamp,$(filter-out FORCE,$^))

$(ECO_LAYOUT_DIR)/eco_4_place.odb: $(ECO_LAYOUT_DIR)/eco_place.inputs
	ECO_STAGE=place ECO_PATCH=$(ECO_PATCH_TCL) ECO_LAYOUT_DIR=$(ECO_LAYOUT_DIR) \
	    $(ECO_LAYOUT_TOOL) -log $(ECO_LAYOUT_DIR)/eco_place.log eco/eco1.tcl

$(ECO_LAYOUT_DIR)/eco_4_place.nets $(ECO_LAYOUT_DIR)/eco_4_place.cells: $(ECO_LAYOUT_DIR)/eco_4_place.odb ;

# incremental routing and repair
$(ECO_LAYOUT_DIR)/6_route.inputs: $(ECO_SCRIPTS) $(ECO_HOLD_OPTIONS) $(LAYOUT_SDC) $(ECO_LAYOUT_DIR)/eco_4_place.odb $(ECO_LAYOUT_DIR)/eco_4_place.nets \
    $(ECO_LAYOUT_DIR)/eco_4_place.cells FORCE
	@$(call stamp,$(filter-out FORCE,$^))

$(ECO_LAYOUT_DIR)/6_route.odb: $(ECO_LAYOUT_DIR)/6_route.inputs
	ECO_STAGE=route ECO_LAYOUT_DIR=$(ECO_LAYOUT_DIR) ECO_HOLD_OPTIONS=$(ECO_HOLD_OPTIONS) \
	    $(ECO_ROUTE_TOOL) -log $(ECO_LAYOUT_DIR)/6_route.log eco/eco1.tcl

# fill, final netlist, DEF and GDS by the release's own finishing stage
$(ECO_LAYOUT_DIR)/7_final.inputs: flow/finish.tcl flow/merge_gds.py flow/settings.tcl $(ECO_LAYOUT_DIR)/6_route.odb FORCE
	@$(call stamp,$(filter-out FORCE,$^))

$(ECO_LAYOUT_DIR)/final.def: $(ECO_LAYOUT_DIR)/7_final.inputs
	LAYOUT_DIR=$(ECO_LAYOUT_DIR) $(ECO_LAYOUT_TOOL) -log $(ECO_LAYOUT_DIR)/7_final.log flow/finish.tcl

$(ECO_LAYOUT_DIR)/final.gds $(ECO_LAYOUT_DIR)/final.v: $(ECO_LAYOUT_DIR)/final.def ;

eco-place: $(ECO_LAYOUT_DIR)/eco_4_place.odb
eco-route: $(ECO_LAYOUT_DIR)/6_route.odb
eco-final: $(ECO_LAYOUT_DIR)/final.gds

# what the ECO's sign-off run reads, built by make signoff
ECO_SIGNOFF_INPUTS := $(ECO_SYNTH_NETLIST) $(ECO_DESIGN) $(ECO_LAYOUT_DIR)/final.gds

# worst setup and hold slack after the ECO's routing, held to signoff/pending as the
# release's are
.PHONY: eco-routed-slack eco-equiv eco-equiv-routed eco-gatesim
eco-routed-slack: $(ECO_LAYOUT_DIR)/6_route.odb
	$(call routed_slack,$(ECO_LAYOUT_DIR)/6_route.log,eco1_routed,after the ECO's routing)

# the ECO's synthesized netlist against the patched RTL, and its routed netlist against that
ECO_RTL_EQUIV_DIR := $(ECO_SYNTH_DIR)/equiv

eco-equiv: $(ECO_RTL_EQUIV_DIR)/verdict

$(ECO_RTL_EQUIV_DIR)/verdict: $(ECO_SYNTH_NETLIST) tools/equiv/$(TOP).yaml
	$(call equiv_with_rtl,$(ECO_RTL_EQUIV_DIR),$(ECO_SYNTH_DIR),$(ECO_SYNTH_NETLIST),$(ECO_RTL))

eco-equiv-routed: eco-equiv $(ECO_LAYOUT_DIR)/final.v
	$(MAKE) --no-print-directory eco-patch-equiv ECO_EQUIV_NETLIST=$(ECO_LAYOUT_DIR)/final.v ECO_EQUIV_DIR=$(ECO_DIR)/routed_equiv

# the scan flush and the four-state reset run on the ECO's routed netlist
eco-gatesim: $(ECO_LAYOUT_DIR)/final.v
	$(MAKE) --no-print-directory scan-flush reset-x GATESIM_SOURCE=$(ECO_LAYOUT_DIR)/final.v GATESIM_DIR=$(ECO_DIR)/gatesim

# hand-off views of release 1.1 and their checks, from the ECO's final database
# (LAYOUT_RUN=name stamps the manifest and the port latency table)
# The database is named on the command line, because the release's value reaches the
# sub-make through the environment and would win over its own default.
.PHONY: eco-views eco-views-database
ECO_VIEWS_DIR := build/eco/views
ECO_INTEGRATION_DIR := build/eco/integration

eco-views: $(ECO_LAYOUT_DIR)/final.gds
	$(MAKE) --no-print-directory views views-check port-latency views-shift views-shift-check \
	    ROUTED_LAYOUT_DIR=$(ECO_LAYOUT_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) INTEGRATION_DIR=$(ECO_INTEGRATION_DIR) \
	    VIEWS_DATABASE=$(ECO_LAYOUT_DIR)/7_final.odb VIEWS_GDS=$(ECO_LAYOUT_DIR)/final.gds \
	    LAYOUT_RUN=$(or $(LAYOUT_RUN),$(notdir $(ECO_LAYOUT_DIR)))
	$(call eco_views_database,$(ECO_VIEWS_DIR)/manifest.txt)

# the views must come from the ECO's database, which the manifest names
eco_views_database = grep -q '  $(ECO_LAYOUT_DIR)/7_final.odb$$' $(1) || \
    { echo "$(1) names another database than $(ECO_LAYOUT_DIR)/7_final.odb"; exit 1; }

eco-views-database:
	$(call eco_views_database,$(or $(MANIFEST),$(ECO_VIEWS_DIR)/manifest.txt))
