# pictures of the final layout and of sign-off's static drop, drawn with klayout's renderer
LAYOUT_DIR ?= build/layout
PICTURE_DIR ?= build/pictures
PICTURE_DEF ?= $(LAYOUT_DIR)/final.def
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_WIDTH ?= 1600
IR_DIR ?= build/signoff/rottnest_mshr/ir
IR_SUPPLY ?= 0.63
PICTURE_LIMITS := signoff/rottnest_mshr.limits.toml
PICTURES := floorplan.png clock_tree.png density.png ir_vdd.png ir_vss.png

# Every picture names its run, so PICTURE_RUN (the layout, route-06 for example) and, for the
# drop maps, PICTURE_SIGNOFF_RUN (signoff-04 for example) must be given. The pictures are
# always redrawn, and never through the layout's own rules, which could start a new layout.
picture_run = $(or $(PICTURE_RUN),$(error set PICTURE_RUN to the name of the layout run))
signoff_run = $(or $(PICTURE_SIGNOFF_RUN),$(error set PICTURE_SIGNOFF_RUN to the name of the sign-off run))
draw = mkdir -p $(PICTURE_DIR) && rm -f $(PICTURE_DIR)/$(2) && \
    $(PICTURE_PYTHON) scripts/$(1) --def $(PICTURE_DEF) --run $(picture_run) --width $(PICTURE_WIDTH) \
    --output $(PICTURE_DIR)/$(2)

.PHONY: pictures floorplan-picture clock-picture density-picture ir-pictures pictures-commit

pictures: floorplan-picture clock-picture density-picture ir-pictures

floorplan-picture:
	$(call draw,draw_floorplan.py,floorplan.png)

clock-picture:
	$(call draw,draw_clock_tree.py,clock_tree.png)

density-picture:
	$(call draw,draw_density.py,density.png)

ir-pictures:
	$(call draw,draw_ir.py,ir_vdd.png) --signoff-run $(signoff_run) --limits $(PICTURE_LIMITS) \
	    --voltages $(IR_DIR)/VDD.voltage.csv --rail VDD --nominal $(IR_SUPPLY) --supply $(IR_SUPPLY)
	$(call draw,draw_ir.py,ir_vss.png) --signoff-run $(signoff_run) --limits $(PICTURE_LIMITS) \
	    --voltages $(IR_DIR)/VSS.voltage.csv --rail VSS --nominal 0 --supply $(IR_SUPPLY)

# copies the pictures as drawn, so that doc/images holds exactly what was looked at
pictures-commit:
	@for picture in $(PICTURES); do test -s $(PICTURE_DIR)/$$picture || { echo "$(PICTURE_DIR)/$$picture is missing"; exit 1; }; done
	cp $(addprefix $(PICTURE_DIR)/,$(PICTURES)) doc/images/
