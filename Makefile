# Lampasas-LSV, flat block lsv in ASAP7

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk

BUILD := build
LANES := 4

# RTL in the order that design.json gives, else every file in rtl/
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL)),)
RTL := $(sort $(wildcard rtl/*.sv))
endif

.PHONY: all synth bench early signoff ci FORCE
all: synth

# Stage stamps
# A stage's stamp holds the sha256 of each input file and of the stage's command. The stage runs
# again only when that sum changes or an output is missing, so a file that is written anew with
# the same content, or only gets a new date, redoes nothing. Every stamp rule depends on FORCE,
# and the comparison takes the place of make's dates.
# Use: $(call stage,COMMAND,OUTPUTS) in the recipe of DIR/NAME.stamp.
stage_name = $(notdir $(basename $@))
stage_sum = { sha256sum $(filter-out FORCE,$^); printf '%s\n' '$(subst ','\'',$(1))' | sha256sum; }
define stage
@mkdir -p $(@D)
@$(call stage_sum,$(1)) > $@.new
@if cmp -s $@.new $@ $(foreach output,$(2),&& test -e $(output)); then \
    rm $@.new; echo "$(stage_name): inputs unchanged"; \
else \
    rm -f $@; echo "$(stage_name): running"; ($(1)) && mv $@.new $@; \
fi
endef

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_SDC := constraints/flow.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/lsv.v

$(SYNTH_DIR)/synth.stamp: $(RTL) $(SYNTH_SDC) constraints/common.sdc $(SYNTH_SCRIPT) FORCE
	$(call stage,$(SYNTH) $(SYNTH_DIR) $(LANES) $(SYNTH_SDC) $(RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log,$(SYNTH_NETLIST))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp ;
synth: $(SYNTH_DIR)/synth.stamp

# Layout stages
# flow/flow.mk adds the stages from the floorplan on, each a stamp rule like the one above. It
# lists them in FLOW_STAGES, names the placed DEF in PLACED_DEF, and the targets that CI runs in
# FLOW_CI. Each stage can be made by its name (make floorplan, make place_global, ...).
include flow/flow.mk
FLOW_NAMES := $(notdir $(basename $(FLOW_STAGES)))
.PHONY: $(FLOW_NAMES)
$(foreach stamp,$(FLOW_STAGES),$(eval $(notdir $(basename $(stamp))): $(stamp)))
all: $(FLOW_STAGES)

# Sign-off
bench:
	signoff run signoff/lsv.toml --only lock,design,bench --out $(BUILD)/signoff-bench -j 4

early: $(PLACED_DEF)
	signoff run signoff/lsv.toml --early $(PLACED_DEF) -j 4

signoff: all
	signoff run signoff/lsv.toml -j 4

ci: bench early $(FLOW_CI)
