# ECO stages on a routed release: sources, base check, synthesis, patch,
# layout and GDS
#
# Not included by the Makefile. Release 1.4 was built by these stages as a
# metal-only ECO of release 1.3 (its commit holds the files that they read:
# eco/rtl.patch, eco/bench.patch, eco/base.sha256, eco/patch.tcl and
# eco/spares_used.csv). An ECO on a later release includes this file from the
# Makefile and commits its own. The new RTL is synthesized, eco/spare_patch.py
# maps the change onto spare cells of the routed netlist, and the layout stage
# routes only the nets whose pins change.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_SOURCE_FILES := $(sort $(shell find rtl tb tests model -type f ! -name '*.pyc' 2>/dev/null))

# Sources of the release: a copy with the patches applied
$(ECO_DIR)/src.stamp: $(ECO_PATCHES) $(ECO_SOURCE_FILES) FORCE
	$(call stage,rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb tests model $(ECO_SRC)/ \
	    && for patch in $(ECO_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done,\
	    $(ECO_SRC)/rtl/lsv.sv)

ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
$(ECO_RTL): $(ECO_DIR)/src.stamp ;

# Synthesis of the new RTL, as for the base
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/lsv.v
$(ECO_SYNTH_DIR)/synth.stamp: $(ECO_DIR)/src.stamp $(SYNTH_SDC) constraints/common.sdc $(SYNTH_SCRIPT) FORCE
	$(call stage,mkdir -p $(ECO_SYNTH_DIR) && $(SYNTH) $(ECO_SYNTH_DIR) $(LANES) $(SYNTH_SDC) $(ECO_RTL) \
	    2>&1 | tee $(ECO_SYNTH_DIR)/synth.log,$(ECO_SYNTH_NETLIST))
$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/synth.stamp ;

# The base is the released layout: its DEF, routed netlist and synthesized
# netlist must carry the digests of release 1.3. Its GDS cannot, since the
# merge writes the time of writing into the GDS headers.
$(ECO_DIR)/base.stamp: eco/base.sha256 $(FLOW_DIR)/fill.stamp FORCE
	$(call stage,mkdir -p $(ECO_DIR) && sed 's#  #  $(BUILD)/#' eco/base.sha256 | sha256sum --check --strict,)

# The patch, computed from the released netlist and the new one, must equal the
# committed eco/patch.tcl, which the layout applies, and the committed list of
# the spares that it uses
ECO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_CELL_LEFS := $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
$(ECO_DIR)/patch.stamp: eco/spare_patch.py eco/eco_patch.py eco/patch.tcl eco/spares_used.csv \
    $(ECO_DIR)/base.stamp $(ECO_SYNTH_DIR)/synth.stamp FORCE
	$(call stage,$(PYTHON) eco/spare_patch.py --old $(FLOW_DIR)/final.v --new $(ECO_SYNTH_NETLIST) \
	    --def $(FLOW_DIR)/final.def --lef $(ECO_CELL_LEFS) --lib-dir $(ECO_LIB_DIR) --net-prefix eco_overrun \
	    --out $(ECO_DIR)/patch.tcl --spares $(ECO_DIR)/spares_used.csv --summary $(ECO_DIR)/patch_summary.txt \
	    > $(ECO_DIR)/patch.log 2>&1 || { tail -20 $(ECO_DIR)/patch.log; false; } \
	    && { cmp -s eco/patch.tcl $(ECO_DIR)/patch.tcl \
	    || { echo "eco/patch.tcl differs from the computed $(ECO_DIR)/patch.tcl"; false; }; } \
	    && { cmp -s eco/spares_used.csv $(ECO_DIR)/spares_used.csv \
	    || { echo "eco/spares_used.csv differs from the computed $(ECO_DIR)/spares_used.csv"; false; }; },\
	    $(ECO_DIR)/patch.tcl)

# The patch on the routed, filled base: a route session on the released
# database, the splice of the touched nets into the released DEF, the checks
# and timing of the release through those nets, the same for the spliced
# layout with its database, and the comparison with the release, which fails
# on any change outside the touched nets
ECO_LAYOUT_SCRIPTS := eco/metal.tcl eco/metal_finish.tcl eco/splice_def.py eco/compare_def.py eco/def_text.py
$(ECO_DIR)/layout.stamp: $(ECO_LAYOUT_SCRIPTS) eco/patch.tcl $(ROUTE_SETTINGS) $(FLOW_SDC_FILES) \
    $(ECO_DIR)/base.stamp $(ECO_DIR)/patch.stamp FORCE
	$(call stage,mkdir -p $(ECO_DIR) \
	    && ECO_BUILD=$(ECO_DIR) ECO_PATCH=eco/patch.tcl $(PNR) eco/metal.tcl > $(ECO_DIR)/route.log 2>&1 \
	    && $(PYTHON) eco/splice_def.py --base $(FLOW_DIR)/final.def --routed $(ECO_DIR)/route.def \
	        --nets $(ECO_DIR)/touched_nets.tsv --lef $(GDS_LEFS) --out $(ECO_DIR)/final.def \
	        > $(ECO_DIR)/splice.log 2>&1 \
	    && ECO_BUILD=$(ECO_DIR) ECO_SIDE=before ECO_BASE_DEF=$(FLOW_DIR)/final.def $(PNR) eco/metal_finish.tcl \
	        > $(ECO_DIR)/before.log 2>&1 \
	    && ECO_BUILD=$(ECO_DIR) $(PNR) eco/metal_finish.tcl > $(ECO_DIR)/finish.log 2>&1 \
	    && $(PYTHON) eco/compare_def.py $(FLOW_DIR)/final.def $(ECO_DIR)/final.def \
	        --expect $(ECO_DIR)/touched_nets.tsv --report $(ECO_DIR)/compare.rpt > /dev/null \
	    || { tail -n 30 $(ECO_DIR)/*.log $(ECO_DIR)/compare.rpt 2>/dev/null; false; },\
	    $(ECO_DIR)/final.def $(ECO_DIR)/eco.odb $(ECO_DIR)/final.v $(ECO_DIR)/eco_drc.rpt \
	    $(ECO_DIR)/final_drc.rpt $(ECO_DIR)/eco_nets.rpt $(ECO_DIR)/before/eco_nets.rpt $(ECO_DIR)/compare.rpt)

$(ECO_DIR)/gds.stamp: scripts/merge_gds.py $(ECO_DIR)/layout.stamp FORCE
	$(call stage,$(PYTHON) scripts/merge_gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(ECO_DIR)/final.def $(ECO_DIR)/final.gds --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	    > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; false; },$(ECO_DIR)/final.gds)

ECO_STAGES := $(foreach name,src base patch layout gds,$(ECO_DIR)/$(name).stamp)
.PHONY: eco eco_layers
eco: $(ECO_STAGES)

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/eco.odb $(ECO_DIR)/eco_drc.rpt: $(ECO_DIR)/layout.stamp ;
$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.stamp ;

$(ECO_SRC)/rtl/%: $(ECO_DIR)/src.stamp ;
$(ECO_SRC)/tb/%: $(ECO_DIR)/src.stamp ;
$(ECO_SRC)/tests/%: $(ECO_DIR)/src.stamp ;

# Masks that the ECO changed: release 1.3's GDS against the ECO'd one, layer by layer
eco_layers: $(FLOW_DIR)/gds.stamp $(ECO_DIR)/gds.stamp scripts/gds_layers.py
	$(PYTHON) scripts/gds_layers.py $(FLOW_DIR)/final.gds $(ECO_DIR)/final.gds \
	    --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp > $(ECO_DIR)/layers.txt 2>&1 || { tail -20 $(ECO_DIR)/layers.txt; false; }
	cat $(ECO_DIR)/layers.txt

# Picture of the ECO'd layout
$(ECO_DIR)/final.png: $(ECO_DIR)/layout.stamp scripts/picture.tcl scripts/shrink_png.py
	PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_PNG=$(ECO_DIR)/final_full.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -gui scripts/picture.tcl > $(ECO_DIR)/picture.log 2>&1
	$(PYTHON) scripts/shrink_png.py $(ECO_DIR)/final_full.png $@ 2

# Close-up of the touched nets around the cluster of the used spares
ECO_PICTURE_CLUSTER := $(shell awk -F, '!/^#/ && NR > 1 && $$3 ~ /^c[0-9]+$$/ { print $$3; exit }' eco/spares_used.csv 2>/dev/null)
$(ECO_DIR)/eco_nets.png: $(ECO_DIR)/layout.stamp scripts/eco_picture.tcl scripts/shrink_png.py
	PICTURE_CENTRE='spare_$(ECO_PICTURE_CLUSTER)_*' PICTURE_SIZE=40 PICTURE_DEF=$(ECO_DIR)/final.def \
	    PICTURE_NETS=$(ECO_DIR)/touched_nets.tsv PICTURE_PNG=$(ECO_DIR)/eco_nets_full.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -gui scripts/eco_picture.tcl > $(ECO_DIR)/eco_picture.log 2>&1
	$(PYTHON) scripts/shrink_png.py $(ECO_DIR)/eco_nets_full.png $@ 2
