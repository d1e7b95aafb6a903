# a stage that stops on a failed check leaves no database behind
# A stage reruns when the content of its inputs changes, not their dates, through a stamp
# of their checksums.
.DELETE_ON_ERROR:

LAYOUT_DIR ?= build/layout
LAYOUT_THREADS ?= 4
LAYOUT_NETLIST ?= build/synth/rottnest_mshr.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_TOOL := laypnr -exit -no_splash -threads $(LAYOUT_THREADS)
LAYOUT_ROUTE_THREADS ?= 8
LAYOUT_ROUTE_TOOL := laypnr -exit -no_splash -threads $(LAYOUT_ROUTE_THREADS)
export LAYOUT_NETLIST LAYOUT_SDC LAYOUT_DIR

# targets that the main Makefile runs in CI
LAYOUT_PLACED_TARGET := place
LAYOUT_ROUTED_TARGET := eco
FLOORPLAN_CHECK_TARGET := check-floorplan
LAYOUT_FINAL_STEPS := final clock-report cell-mix
EARLY_INPUT := $(LAYOUT_DIR)/final.def

# the routed block that make signoff builds first
LAYOUT_FINAL_TARGET := $(LAYOUT_DIR)/final.gds

$(LAYOUT_DIR)/1_floorplan.inputs: flow/floorplan.tcl flow/settings.tcl $(LAYOUT_NETLIST) FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(filter-out FORCE,$^))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.inputs
	mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_TOOL) -log $(LAYOUT_DIR)/1_floorplan.log flow/floorplan.tcl

$(LAYOUT_DIR)/2_pdn.inputs: flow/pdn.tcl flow/settings.tcl $(LAYOUT_DIR)/1_floorplan.odb FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(filter-out FORCE,$^))

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/2_pdn.inputs
	$(LAYOUT_TOOL) -log $(LAYOUT_DIR)/2_pdn.log flow/pdn.tcl

$(LAYOUT_DIR)/3_scan.inputs: flow/scan_swap.tcl flow/settings.tcl $(LAYOUT_DIR)/2_pdn.odb FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(filter-out FORCE,$^))

$(LAYOUT_DIR)/3_scan.odb: $(LAYOUT_DIR)/3_scan.inputs
	$(LAYOUT_TOOL) -log $(LAYOUT_DIR)/3_scan.log flow/scan_swap.tcl

$(LAYOUT_DIR)/4_place.inputs: flow/place.tcl flow/scan_stitch.tcl flow/settings.tcl $(LAYOUT_SDC) $(LAYOUT_DIR)/3_scan.odb FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(filter-out FORCE,$^))

$(LAYOUT_DIR)/4_place.odb: $(LAYOUT_DIR)/4_place.inputs
	$(LAYOUT_TOOL) -log $(LAYOUT_DIR)/4_place.log flow/place.tcl

$(LAYOUT_DIR)/4_place.def: $(LAYOUT_DIR)/4_place.odb ;

$(LAYOUT_DIR)/5_cts.inputs: flow/cts.tcl flow/settings.tcl $(LAYOUT_SDC) $(LAYOUT_DIR)/4_place.odb FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(filter-out FORCE,$^))

$(LAYOUT_DIR)/5_cts.odb: $(LAYOUT_DIR)/5_cts.inputs
	$(LAYOUT_TOOL) -log $(LAYOUT_DIR)/5_cts.log flow/cts.tcl

$(LAYOUT_DIR)/6_route.inputs: flow/route.tcl flow/settings.tcl $(LAYOUT_SDC) $(LAYOUT_DIR)/5_cts.odb FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(filter-out FORCE,$^))

$(LAYOUT_DIR)/6_route.odb: $(LAYOUT_DIR)/6_route.inputs
	$(LAYOUT_ROUTE_TOOL) -log $(LAYOUT_DIR)/6_route.log flow/route.tcl

$(LAYOUT_DIR)/6_eco.inputs: flow/eco.tcl flow/settings.tcl $(LAYOUT_SDC) $(LAYOUT_DIR)/6_route.odb FORCE
	@$(call stamp,$(filter-out FORCE,$^))

$(LAYOUT_DIR)/6_eco.odb: $(LAYOUT_DIR)/6_eco.inputs
	$(LAYOUT_TOOL) -log $(LAYOUT_DIR)/6_eco.log flow/eco.tcl

$(LAYOUT_DIR)/7_final.inputs: flow/finish.tcl flow/merge_gds.py flow/settings.tcl $(LAYOUT_DIR)/6_eco.odb FORCE
	@$(call stamp,$(filter-out FORCE,$^))

$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/7_final.inputs
	$(LAYOUT_TOOL) -log $(LAYOUT_DIR)/7_final.log flow/finish.tcl

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def ;

# pictures come from the open tool, which reads the DEF, at um per pixel
PICTURE_RESOLUTION ?= 0.4
define LAYOUT_PICTURE
source flow/settings.tcl
read_lef $$tech_lef
foreach lef $$cell_lefs { read_lef $$lef }
read_lef $$macro_lef
read_def $(1)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area [list 0 0 [expr {[$$die xMax] / double($$dbu)}] [expr {[$$die yMax] / double($$dbu)}]] -resolution $(PICTURE_RESOLUTION) $(2)
exit
endef

$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/4_place.odb
	$(file >$(LAYOUT_DIR)/picture.tcl,$(call LAYOUT_PICTURE,$(LAYOUT_DIR)/4_place.def,$@))
	QT_QPA_PLATFORM=offscreen openroad -gui -no_splash $(LAYOUT_DIR)/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	test -s $@

$(LAYOUT_DIR)/routed.png: $(LAYOUT_DIR)/final.def
	$(file >$(LAYOUT_DIR)/picture.tcl,$(call LAYOUT_PICTURE,$(LAYOUT_DIR)/final.def,$@))
	QT_QPA_PLATFORM=offscreen openroad -gui -no_splash $(LAYOUT_DIR)/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	test -s $@

.PHONY: floorplan pdn scan place cts route eco final layout-picture routed-picture check-floorplan clock-report cell-mix
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
scan: $(LAYOUT_DIR)/3_scan.odb
place: $(LAYOUT_DIR)/4_place.odb
cts: $(LAYOUT_DIR)/5_cts.odb
route: $(LAYOUT_DIR)/6_route.odb
eco: $(LAYOUT_DIR)/6_eco.odb
final: $(LAYOUT_DIR)/final.gds
layout-picture: $(LAYOUT_DIR)/placed.png
routed-picture: $(LAYOUT_DIR)/routed.png

check-floorplan: $(LAYOUT_DIR)/4_place.odb
	openroad -exit -no_splash scripts/check_floorplan.tcl

# targets that sign-off does not measure, on the final layout
clock-report: $(LAYOUT_DIR)/final.def
	$(LAYOUT_TOOL) scripts/clock_report.tcl

cell-mix: $(LAYOUT_DIR)/final.def
	openroad -exit -no_splash scripts/cell_mix.tcl
