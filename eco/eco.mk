# ECO stages on a routed release: sources, base check, synthesis, patch,
# layout and GDS
#
# Not included by the Makefile. Release 1.2 was built by these stages as the
# functional ECO of release 1.1 (the commit of release 1.2 holds the patch
# files that they read: eco/rtl.patch, eco/bench.patch, eco/patch.tcl and
# eco/base.sha256). An ECO on a later release includes this file from the
# Makefile and commits its own four files: the RTL and bench patches, the
# released DEF's and netlist's digests, and the computed patch. The new RTL is
# synthesized, compared with the released netlist register by register
# (eco/eco_patch.py), and the patch is applied to the base by eco/layout.tcl.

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

# The base is the released layout: its DEF and synthesized netlist must carry
# the digests that the sign-off run of release 1.1 read. Its GDS cannot, since
# the merge of release 1.1 wrote the time of writing into the GDS headers.
$(ECO_DIR)/base.stamp: eco/base.sha256 $(FLOW_DIR)/fill.stamp FORCE
	$(call stage,mkdir -p $(ECO_DIR) && sed 's#  #  $(BUILD)/#' eco/base.sha256 | sha256sum --check --strict,)

# The patch, computed from the released netlist and the new one, must equal the
# committed eco/patch.tcl, which the layout applies, and the sign-off's [frozen]
# table must list what it adds and removes
ECO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
$(ECO_DIR)/patch.stamp: eco/eco_patch.py eco/patch.tcl eco/frozen_except.py signoff/lsv.toml \
    $(FLOW_DIR)/fill.stamp $(ECO_SYNTH_DIR)/synth.stamp FORCE
	$(call stage,$(PYTHON) eco/eco_patch.py --old $(FLOW_DIR)/final.v --new $(ECO_SYNTH_NETLIST) \
	    --lib-dir $(ECO_LIB_DIR) --out $(ECO_DIR)/patch.tcl --summary $(ECO_DIR)/patch_summary.txt \
	    > $(ECO_DIR)/patch.log 2>&1 || { tail -20 $(ECO_DIR)/patch.log; false; } \
	    && { cmp -s eco/patch.tcl $(ECO_DIR)/patch.tcl \
	    || { echo "eco/patch.tcl differs from the computed $(ECO_DIR)/patch.tcl"; false; }; } \
	    && $(PYTHON) eco/frozen_except.py eco/patch.tcl --check signoff/lsv.toml,\
	    $(ECO_DIR)/patch.tcl)

# The patch on the routed, filled base
$(ECO_DIR)/layout.stamp: eco/layout.tcl eco/patch.tcl $(ROUTE_SETTINGS) $(ECO_DIR)/base.stamp \
    $(ECO_DIR)/patch.stamp FORCE
	$(call stage,ECO_BUILD=$(ECO_DIR) ECO_PATCH=eco/patch.tcl $(PNR) eco/layout.tcl > $(ECO_DIR)/layout.log 2>&1 \
	    || { tail -30 $(ECO_DIR)/layout.log; false; },\
	    $(ECO_DIR)/eco.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/scan_order.txt \
	    $(ECO_DIR)/eco_drc.rpt)

$(ECO_DIR)/gds.stamp: scripts/merge_gds.py $(ECO_DIR)/layout.stamp FORCE
	$(call stage,$(PYTHON) scripts/merge_gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(ECO_DIR)/final.def $(ECO_DIR)/final.gds --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	    > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; false; },$(ECO_DIR)/final.gds)

ECO_STAGES := $(foreach name,src base patch layout gds,$(ECO_DIR)/$(name).stamp)
.PHONY: eco
eco: $(ECO_STAGES)

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/eco.odb $(ECO_DIR)/scan_order.txt: $(ECO_DIR)/layout.stamp ;
$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.stamp ;

# Picture of the ECO'd layout
$(ECO_DIR)/final.png: $(ECO_DIR)/layout.stamp scripts/picture.tcl scripts/shrink_png.py
	PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_PNG=$(ECO_DIR)/final_full.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -gui scripts/picture.tcl > $(ECO_DIR)/picture.log 2>&1
	$(PYTHON) scripts/shrink_png.py $(ECO_DIR)/final_full.png $@ 2

$(ECO_SRC)/rtl/%: $(ECO_DIR)/src.stamp ;
$(ECO_SRC)/tb/%: $(ECO_DIR)/src.stamp ;
$(ECO_SRC)/tests/%: $(ECO_DIR)/src.stamp ;
