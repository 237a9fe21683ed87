# Layout stages from the floorplan to detailed placement

FLOW_DIR := $(BUILD)/flow
FLOW_SETTINGS := flow/settings.tcl
FLOW_SDC := constraints/flow-1g2.sdc
FLOW_SDC_FILES := $(FLOW_SDC) constraints/common.sdc constraints/grade.tcl
OPENROAD ?= openroad
PYTHON ?= python3

# The stage scripts find their inputs and outputs through these
export FLOW_BUILD := $(FLOW_DIR)
export FLOW_NETLIST := $(SYNTH_NETLIST)
export FLOW_SDC
# Functional constraints of the grade that the layout is built for, read by its reports
LAYOUT_FUNC_SDC := constraints/func-1g2.sdc
export FLOW_FUNC_SDC := $(LAYOUT_FUNC_SDC)

# $(call flow_stage,SCRIPT,OUTPUTS): run one stage script, keeping its log
flow_stage = $(call stage,$(PNR) flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/$(1).log; false; },$(2))

$(FLOW_DIR)/floorplan.stamp: flow/floorplan.tcl $(FLOW_SETTINGS) $(SYNTH_DIR)/synth.stamp FORCE
	$(call flow_stage,floorplan,$(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/floorplan.def)

$(FLOW_DIR)/power_grid.stamp: flow/power_grid.tcl flow/rail_ends.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/floorplan.stamp FORCE
	$(call flow_stage,power_grid,$(FLOW_DIR)/power_grid.odb)

$(FLOW_DIR)/scan_swap.stamp: flow/scan_swap.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/power_grid.stamp FORCE
	$(call flow_stage,scan_swap,$(FLOW_DIR)/scan_swap.odb)

$(FLOW_DIR)/place_global.stamp: flow/place_global.tcl flow/joined_inputs.tcl flow/spares.tcl flow/spare_clusters.tcl $(FLOW_SETTINGS) $(FLOW_SDC_FILES) $(FLOW_DIR)/scan_swap.stamp FORCE
	$(call flow_stage,place_global,$(FLOW_DIR)/place_global.odb)

$(FLOW_DIR)/scan_stitch.stamp: flow/scan_stitch.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/place_global.stamp FORCE
	$(call flow_stage,scan_stitch,$(FLOW_DIR)/scan_stitch.odb $(FLOW_DIR)/scan_chains.txt)

$(FLOW_DIR)/place_detail.stamp: flow/place_detail.tcl flow/test_controls.tcl flow/joined_inputs.tcl $(FLOW_SETTINGS) $(FLOW_SDC_FILES) $(FLOW_DIR)/scan_stitch.stamp FORCE
	$(call flow_stage,place_detail,$(FLOW_DIR)/place_detail.odb $(FLOW_DIR)/placed.def)

# Functional-mode timing of the placed design at the slow corner, at the layout's grade
$(FLOW_DIR)/place_report.stamp: flow/place_report.tcl $(FLOW_SETTINGS) $(LAYOUT_FUNC_SDC) constraints/common.sdc constraints/grade.tcl $(FLOW_DIR)/place_detail.stamp FORCE
	$(call flow_stage,place_report,$(FLOW_DIR)/place_report.rpt)

FLOW_STAGES := $(foreach name,floorplan power_grid scan_swap place_global scan_stitch place_detail place_report,$(FLOW_DIR)/$(name).stamp)
PLACED_DEF := $(FLOW_DIR)/placed.def
$(PLACED_DEF): $(FLOW_DIR)/place_detail.stamp ;

# Floorplan and scan targets on the placed design, and the same check seen to
# fail on a copy with one west-stack macro turned to the east stack's
# orientation, and on a copy with the first row piece east of lane 0's west
# stack started ten sites (0.54 um) further west, inside the stack's keep-out
.PHONY: check_floorplan picture
check_floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF) $(FLOW_SETTINGS)
	sed '0,/ FN + HALO/s// N + HALO/' $(PLACED_DEF) > $(FLOW_DIR)/turned_macro.def
	! $(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/turned_macro.def $(FLOW_SETTINGS) \
	    $(FLOW_DIR)/floorplan.def > $(FLOW_DIR)/turned_macro.log
	grep -q '^FAIL macro orientation' $(FLOW_DIR)/turned_macro.log
	awk '$$1 == "ROW" && $$4 == 44604 && !done { $$4 -= 540; $$8 += 10; done = 1 } { print }' $(PLACED_DEF) \
	    > $(FLOW_DIR)/row_in_halo.def
	! cmp -s $(PLACED_DEF) $(FLOW_DIR)/row_in_halo.def
	! $(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/row_in_halo.def $(FLOW_SETTINGS) \
	    > $(FLOW_DIR)/row_in_halo.log
	grep -q '^FAIL keep-outs: lane\\\[0\\\]\.u_lane\.coef.*: the row at (44\.064, .* stands 0\.508 um from it, inside its 1\.0 um keep-out' \
	    $(FLOW_DIR)/row_in_halo.log

picture: $(FLOW_DIR)/placed.png
$(FLOW_DIR)/placed.png: $(PLACED_DEF) scripts/picture.tcl scripts/shrink_png.py
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(FLOW_DIR)/placed_full.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -gui scripts/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	$(PYTHON) scripts/shrink_png.py $(FLOW_DIR)/placed_full.png $@ 2

FLOW_CI := $(FLOW_STAGES) check_floorplan
