# Lampasas-LSV, flat block lsv in ASAP7

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk

BUILD := build
LANES := 4

# RTL of the base in the order that design.json gives, else every file in rtl/
BASE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(BASE_RTL)),)
BASE_RTL := $(sort $(wildcard rtl/*.sv))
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

$(SYNTH_DIR)/synth.stamp: $(BASE_RTL) $(SYNTH_SDC) constraints/common.sdc $(SYNTH_SCRIPT) FORCE
	$(call stage,$(SYNTH) $(SYNTH_DIR) $(LANES) $(SYNTH_SDC) $(BASE_RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log,$(SYNTH_NETLIST))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp ;
synth: $(SYNTH_DIR)/synth.stamp

# Layout stages
# flow/flow.mk adds the stages from the floorplan on, each a stamp rule like the one above. It
# lists them in FLOW_STAGES, names the placed DEF in PLACED_DEF, and the targets that CI runs in
# FLOW_CI. Each stage can be made by its name (make floorplan, make place_global, ...).
include flow/flow.mk
include flow/route.mk

# The release is the metal-only ECO of that layout: its sources, netlist and
# database are what the checks below read
include eco/eco.mk
SIGNOFF_CONFIG := signoff/lsv-eco.toml
SIGNOFF_NAME := lsv-eco
RTL := $(ECO_RTL)
SRC := $(ECO_SRC)
FINAL_DEF := $(ECO_DIR)/final.def
FINAL_GDS := $(ECO_DIR)/final.gds
FINAL_NETLIST := $(ECO_DIR)/final.v
CHECK_ODB := $(ECO_DIR)/eco.odb
CHECK_DEF := $(FINAL_DEF)
ECO_DEF := $(FINAL_DEF)
SCAN_NETLIST := $(FINAL_NETLIST)
COLLAR_NETLIST := $(FINAL_NETLIST)
IR_REPORT := $(BUILD)/signoff/$(SIGNOFF_NAME)/report.json
PATHS_SIGNOFF := $(BUILD)/signoff/$(SIGNOFF_NAME)
IR_CONFIG := $(SIGNOFF_CONFIG)
RELEASE_STAGES := $(ROUTE_STAGES) $(ECO_STAGES)
include scripts/scan.mk
include scripts/checks.mk
include scripts/spares.mk
include scripts/collar.mk
include scripts/docs.mk
include scripts/paths.mk
FLOW_NAMES := $(notdir $(basename $(FLOW_STAGES)))
.PHONY: $(FLOW_NAMES)
$(foreach stamp,$(FLOW_STAGES),$(eval $(notdir $(basename $(stamp))): $(stamp)))
all: $(FLOW_STAGES) $(ROUTE_STAGES) $(ECO_STAGES) $(ECO_DIR)/final.png

# Sign-off
bench: $(ECO_DIR)/src.stamp
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench -j 4

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j 4

# The whole sign-off on the routed layout, then the project's own checks of the
# targets that it does not measure. Every check runs, also after one has failed.
SIGNOFF_CHECKS := check_floorplan check_flow check_clock check_clock_bad check_vt check_vt_bad \
    scan_flush scan_flush_broken check_collar check_collar_bad check_ir_bist check_ir_bist_bad \
    copy_check copy_check_bad docs docs_bad worst_paths worst_paths_bad hold_classes hold_classes_bad \
    check_spares_eco check_spares_bad eco_layers
SIGNOFF_FLAGS ?= -j 4
signoff: $(RELEASE_STAGES)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check || { echo "$$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# Checks of the project's own
include tools/checks.mk
include tb/copy_check.mk
include views/views.mk
.PHONY: mutants coverage xcheck unit check_flow equiv

mutants: $(ECO_DIR)/src.stamp
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/ci-mutants -j 4

coverage: $(ECO_DIR)/src.stamp
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(BUILD)/ci-coverage -j 4

# Four-state reset check
XCHECK_DIR := $(BUILD)/ci-xcheck
xcheck: $(ECO_DIR)/src.stamp
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(RTL) $(SRC)/tb/macros/*.v $(SRC)/tb/lsv_xcheck_tb.sv $(SRC)/tb/lsv_copy_check.sv \
	    > $(XCHECK_DIR)/files.f
	$(call xcheck_run,$(XCHECK_DIR)/files.f) > $(XCHECK_DIR)/xcheck.log 2>&1 || { tail -20 $(XCHECK_DIR)/xcheck.log; false; }
	tail -n 1 $(XCHECK_DIR)/xcheck.log | grep -q '^BENCH PASS'

# Unit testbenches, each script counting its own runs
UNIT_DIR := $(BUILD)/ci-unit
unit: $(ECO_DIR)/src.stamp
	@mkdir -p $(UNIT_DIR)
	@failed=0; \
	for script in $(SRC)/tests/unit/*/run.sh; do \
	    echo "== $$script"; \
	    SIM="$(SIM)" BUILD_DIR=$(abspath $(UNIT_DIR)) sh $$script || failed=1; \
	done; \
	test $$failed -eq 0

# Routed design against the flow's rules at both corners, and the same check seen
# to fail on a copy of the placed design with one coefficient macro moved out of the core
CHECK_FLOW_DIR := $(BUILD)/ci-check-flow
check_flow_run = CHECK_DEF=$(1) CHECK_PENDING=signoff/pending CHECK_CORNER=$(3) \
    CHECK_DRC=$(ECO_DIR)/eco_drc.rpt \
    $(OPENROAD) -exit -no_init -no_splash -threads 4 scripts/check_flow.tcl > $(2) 2>&1
check_flow: $(ECO_DIR)/layout.stamp scripts/check_flow.tcl
	@mkdir -p $(CHECK_FLOW_DIR)
	@failed=0; \
	for corner in slow fast; do \
	    $(call check_flow_run,$(FINAL_DEF),$(CHECK_FLOW_DIR)/final_$$corner.log,$$corner) || true; \
	    grep -E '^(FAIL|open|note|check_flow|routed|router|macros|supply|endpoints|signal)' $(CHECK_FLOW_DIR)/final_$$corner.log; \
	    tail -n 1 $(CHECK_FLOW_DIR)/final_$$corner.log | grep -q '^check_flow: passed' || failed=1; \
	done; \
	test $$failed -eq 0
	sed '0,/fakeram_256x64 + FIXED ( [0-9]* [0-9]* )/s//fakeram_256x64 + FIXED ( 0 0 )/' \
	    $(PLACED_DEF) > $(CHECK_FLOW_DIR)/moved_macro.def
	! cmp -s $(PLACED_DEF) $(CHECK_FLOW_DIR)/moved_macro.def
	! $(call check_flow_run,$(CHECK_FLOW_DIR)/moved_macro.def,$(CHECK_FLOW_DIR)/moved_macro.log,slow)
	grep -q '^FAIL macro .* lies outside the core' $(CHECK_FLOW_DIR)/moved_macro.log

# Equivalence of the final netlist, scan stitched and held off, with the RTL. The
# check must also find the difference in a copy whose bist_pass port buffer is
# turned into an inverter.
EQUIV_DIR := $(BUILD)/equiv
equiv: $(ECO_DIR)/layout.stamp $(ECO_SYNTH_DIR)/synth.stamp
	@mkdir -p $(EQUIV_DIR)
	$(EQUIV_CHECK) $(EQUIV_DIR)/final $(FINAL_NETLIST) $(ECO_SYNTH_DIR)/stages $(RTL)
	perl -0pe 's/ BUFx(\d+)_ASAP7_75t_(\w+)( \S+ \(\.A\([^()]*\),\s*\.Y\(bist_pass\)\);)/ INVx$$1_ASAP7_75t_$$2$$3/' \
	    $(FINAL_NETLIST) > $(EQUIV_DIR)/inverted_port.v
	! cmp -s $(FINAL_NETLIST) $(EQUIV_DIR)/inverted_port.v
	$(EQUIV_CHECK) $(EQUIV_DIR)/inverted_port $(EQUIV_DIR)/inverted_port.v $(ECO_SYNTH_DIR)/stages $(RTL); \
	    test $$? -eq 1

# Continuous integration
# Every part runs, also after one has failed, with its output in $(CI_DIR). The
# closing line counts the parts. Making the folder here also gives a fresh clone
# its build folder.
CI_DIR := $(BUILD)/ci-parts
CI_PARTS := bench eco_fails_base eco_misses mutants coverage xcheck copy_check copy_check_bad unit flow \
    check_floorplan check_spares_placed check_spares_eco check_spares_bad \
    check_flow early equiv scan_flush scan_flush_broken check_clock check_clock_bad check_vt \
    check_vt_bad check_collar check_collar_bad docs_bad
ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for part in $(CI_PARTS); do \
	    case $$part in flow) targets="$(FLOW_STAGES) $(RELEASE_STAGES)" ;; *) targets=$$part ;; esac; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$targets > $(CI_DIR)/$$part.log 2>&1; then \
	        result=pass; passed=$$((passed + 1)); \
	    else \
	        result=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    printf '%-16s %-4s %6d s\n' $$part $$result $$(( $$(date +%s) - start )); \
	    if [ $$result = FAIL ]; then tail -n 30 $(CI_DIR)/$$part.log | sed 's/^/    /'; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
