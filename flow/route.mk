# Layout stages from the clock tree to the GDS

ROUTE_SETTINGS := flow/route_settings.tcl flow/test_controls.tcl $(FLOW_HOOKS) $(FLOW_SETTINGS)
CLOCKED_SDC_FILES := $(FLOW_SDC_FILES)

$(FLOW_DIR)/clock_tree.stamp: flow/clock_tree.tcl flow/test_controls.tcl flow/joined_inputs.tcl flow/scan_order.tcl flow/macro_clock.tcl $(ROUTE_SETTINGS) $(CLOCKED_SDC_FILES) $(FLOW_DIR)/place_detail.stamp FORCE
	$(call flow_stage,clock_tree,$(FLOW_DIR)/clock_tree.odb $(FLOW_DIR)/scan_order.txt)

$(FLOW_DIR)/route_global.stamp: flow/route_global.tcl flow/test_controls.tcl flow/joined_inputs.tcl $(ROUTE_SETTINGS) $(CLOCKED_SDC_FILES) $(FLOW_DIR)/clock_tree.stamp FORCE
	$(call flow_stage,route_global,$(FLOW_DIR)/route_global.odb)

$(FLOW_DIR)/route_detail.stamp: flow/route_detail.tcl $(ROUTE_SETTINGS) $(CLOCKED_SDC_FILES) $(FLOW_DIR)/route_global.stamp FORCE
	$(call flow_stage,route_detail,$(FLOW_DIR)/route_detail.odb)

$(FLOW_DIR)/route_eco.stamp: flow/route_eco.tcl $(ROUTE_SETTINGS) $(CLOCKED_SDC_FILES) $(FLOW_DIR)/route_detail.stamp FORCE
	$(call flow_stage,route_eco,$(FLOW_DIR)/route_eco.odb)

$(FLOW_DIR)/fill.stamp: flow/fill.tcl $(ROUTE_SETTINGS) $(FLOW_DIR)/route_eco.stamp FORCE
	$(call flow_stage,fill,$(FLOW_DIR)/fill.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v)

# GDS: the final DEF streamed with the kit's layer map and the cells' layouts
# merged in. The macros have no layout in the kit and stay empty.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
GDS_CELLS := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
$(FLOW_DIR)/gds.stamp: scripts/merge_gds.py $(FLOW_DIR)/fill.stamp FORCE
	$(call stage,$(PYTHON) scripts/merge_gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	    > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; false; },$(FLOW_DIR)/final.gds)

ROUTE_STAGES := $(foreach name,clock_tree route_global route_detail route_eco fill gds,$(FLOW_DIR)/$(name).stamp)
FINAL_DEF := $(FLOW_DIR)/final.def
FINAL_GDS := $(FLOW_DIR)/final.gds
FINAL_NETLIST := $(FLOW_DIR)/final.v
.PHONY: route
route: $(ROUTE_STAGES)

# Picture of the routed layout
picture: $(FLOW_DIR)/final.png
$(FLOW_DIR)/final.png: $(FLOW_DIR)/fill.stamp scripts/picture.tcl scripts/shrink_png.py
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(FLOW_DIR)/final_full.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -gui scripts/picture.tcl > $(FLOW_DIR)/final_picture.log 2>&1
	$(PYTHON) scripts/shrink_png.py $(FLOW_DIR)/final_full.png $@ 2

# Final files and databases for the checks
$(FINAL_DEF) $(FINAL_NETLIST) $(FLOW_DIR)/route_eco.odb: $(FLOW_DIR)/fill.stamp ;
$(FINAL_GDS): $(FLOW_DIR)/gds.stamp ;
$(FLOW_DIR)/scan_chains.txt: $(FLOW_DIR)/scan_stitch.stamp ;
$(FLOW_DIR)/scan_order.txt: $(FLOW_DIR)/clock_tree.stamp ;
all: $(ROUTE_STAGES) $(FLOW_DIR)/final.png
