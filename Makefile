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
SYNTH_SDC := constraints/flow-1g2.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/lsv.v

$(SYNTH_DIR)/synth.stamp: $(RTL) $(SYNTH_SDC) constraints/common.sdc constraints/grade.tcl $(SYNTH_SCRIPT) FORCE
	$(call stage,$(SYNTH) $(SYNTH_DIR) $(LANES) $(SYNTH_SDC) $(RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log,$(SYNTH_NETLIST))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp ;
synth: $(SYNTH_DIR)/synth.stamp

# Layout stages
# flow/flow.mk adds the stages from the floorplan on, each a stamp rule like the one above. It
# lists them in FLOW_STAGES, names the placed DEF in PLACED_DEF, and the targets that CI runs in
# FLOW_CI. Each stage can be made by its name (make floorplan, make place_global, ...).
include flow/flow.mk
include flow/route.mk

CHECK_ODB := $(FLOW_DIR)/route_eco.odb
RELEASE_STAGES := $(ROUTE_STAGES)

# Speed grades
# One layout, built for the 1.2 GHz grade, is signed off at both grades: 1g1, the
# specification's 1.1 GHz, on signoff/lsv.toml with constraints/MODE.sdc, and 1g2 on
# signoff/lsv-1g2.toml with constraints/MODE-1g2.sdc (constraints/README.rst). The
# checks that depend on the period take GRADE=1g1 or GRADE=1g2 and write to folders
# of their own.
GRADES := 1g1 1g2
GRADE ?= 1g1
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is $(GRADE), not one of $(GRADES))
endif
GRADE_SUFFIX := $(if $(filter 1g1,$(GRADE)),,-$(GRADE))
SIGNOFF_NAME := lsv$(GRADE_SUFFIX)
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
SIGNOFF_LIMITS := signoff/$(SIGNOFF_NAME).limits.toml
GRADE_FUNC_SDC := constraints/func$(GRADE_SUFFIX).sdc
GRADE_FLOW_SDC := constraints/flow$(GRADE_SUFFIX).sdc
IR_CONFIG := $(SIGNOFF_CONFIG)
IR_LIMITS := $(SIGNOFF_LIMITS)
IR_REPORT := $(BUILD)/signoff/$(SIGNOFF_NAME)/report.json
PATHS_SIGNOFF := $(BUILD)/signoff/$(SIGNOFF_NAME)
include scripts/scan.mk
include scripts/capture.mk
include scripts/checks.mk
include scripts/test_controls.mk
include scripts/clock_rule.mk
include scripts/spares.mk
include scripts/collar.mk
include scripts/docs.mk
include scripts/paths.mk
include scripts/power.mk
include scripts/joined_inputs.mk
include scripts/drc_rules.mk
include scripts/scan_hops.mk
include scripts/hold_record.mk
FLOW_NAMES := $(notdir $(basename $(FLOW_STAGES)))
.PHONY: $(FLOW_NAMES)
$(foreach stamp,$(FLOW_STAGES),$(eval $(notdir $(basename $(stamp))): $(stamp)))
all: $(FLOW_STAGES) $(ROUTE_STAGES) $(FLOW_DIR)/final.png

# Sign-off
bench:
	signoff run signoff/lsv.toml --only lock,design,bench --out $(BUILD)/signoff-bench -j 4

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j 4

# The whole sign-off of the routed layout at both grades, the two runs side by side with
# their output in $(BUILD)/signoff-logs, then the project's own checks of the targets that
# it does not measure: those that depend on the period once for each grade, the others
# once. Every check runs, also after one has failed.
SIGNOFF_CHECKS := check_floorplan check_vt check_vt_bad scan_flush scan_flush_broken xcheck \
    check_collar check_collar_bad copy_check copy_check_bad docs docs_bad check_spares check_spares_bad \
    check_test_controls check_test_controls_bad check_clock_rule check_clock_rule_bad \
    capture_sim capture_sim_bad macro_clocks macro_clocks_bad check_joined_inputs check_joined_inputs_bad \
    reset_words
GRADE_CHECKS := check_flow check_clock check_clock_bad check_ir_bist check_ir_bist_bad \
    worst_paths worst_paths_bad hold_classes hold_classes_bad vt_mix vt_mix_bad \
    power_breakdown power_breakdown_bad power_idle power_idle_bad drc_rules drc_rules_bad
SIGNOFF_FLAGS ?= -j 4
SIGNOFF_LOGS := $(BUILD)/signoff-logs
signoff: $(RELEASE_STAGES)
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	for grade in $(GRADES); do \
	    $(MAKE) --no-print-directory signoff_grade GRADE=$$grade > $(SIGNOFF_LOGS)/$$grade.log 2>&1 & \
	done; \
	for grade in $(GRADES); do wait -n || status=1; done; \
	for grade in $(GRADES); do echo "== sign-off at grade $$grade"; cat $(SIGNOFF_LOGS)/$$grade.log; done; \
	for check in $(SIGNOFF_CHECKS); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check || { echo "$$check: FAIL"; status=1; }; \
	done; \
	for grade in $(GRADES); do \
	    for check in $(GRADE_CHECKS); do \
	        echo "== $$check at grade $$grade"; \
	        $(MAKE) --no-print-directory $$check GRADE=$$grade || { echo "$$check at grade $$grade: FAIL"; status=1; }; \
	    done; \
	done; \
	exit $$status

# One grade's sign-off run
.PHONY: signoff_grade
signoff_grade:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

# Checks of the project's own
include tools/checks.mk
include tb/copy_check.mk
include scripts/macro_clocks.mk
include tests/reset/reset.mk
include views/views.mk
.PHONY: mutants coverage xcheck unit check_flow equiv

mutants:
	signoff run signoff/lsv.toml --only mutants --out $(BUILD)/ci-mutants -j 4

coverage:
	signoff run signoff/lsv.toml --only coverage --out $(BUILD)/ci-coverage -j 4

# Four-state reset check
XCHECK_DIR := $(BUILD)/ci-xcheck
xcheck:
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(RTL) tb/macros/*.v tb/lsv_xcheck_tb.sv tb/lsv_copy_check.sv \
	    > $(XCHECK_DIR)/files.f
	$(call xcheck_run,$(XCHECK_DIR)/files.f) > $(XCHECK_DIR)/xcheck.log 2>&1 || { tail -20 $(XCHECK_DIR)/xcheck.log; false; }
	tail -n 1 $(XCHECK_DIR)/xcheck.log | grep -q '^BENCH PASS'

# Unit testbenches, each script counting its own runs
UNIT_DIR := $(BUILD)/ci-unit
unit:
	@mkdir -p $(UNIT_DIR)
	@failed=0; \
	for script in tests/unit/*/run.sh; do \
	    echo "== $$script"; \
	    SIM="$(SIM)" BUILD_DIR=$(abspath $(UNIT_DIR)) sh $$script || failed=1; \
	done; \
	test $$failed -eq 0

# Listed misses: each run of tests/misses.txt fails on the RTL with exactly the lines
# recorded there (the testbench notes give why), so that a change of its outcome shows.
MISS_RUNS := bist_strobe_last
MISS_DIR := $(BUILD)/ci-misses
.PHONY: misses
misses: tests/misses.txt
	@mkdir -p $(MISS_DIR)
	@for run in $(MISS_RUNS); do \
	    printf '%s\n' $(RTL) tb/macros/*.v tb/lsv_tb.sv +incdir+tb +test=$$run > $(MISS_DIR)/$$run.f; \
	    $(call bench_run,$(MISS_DIR)/$$run.f) > $(MISS_DIR)/$$run.log 2>&1; \
	    grep '^BENCH FAIL' $(MISS_DIR)/$$run.log; \
	done > $(MISS_DIR)/lines.txt; \
	cat $(MISS_DIR)/lines.txt; \
	if grep -v '^#' tests/misses.txt | diff - $(MISS_DIR)/lines.txt; then \
	    echo "misses: each listed miss fails as recorded"; \
	else \
	    echo "misses: FAIL, the lines differ from tests/misses.txt"; false; \
	fi

# Routed design against the flow's rules at both corners, and the same check seen
# to fail on a copy of the placed design with one coefficient macro moved out of the core
CHECK_FLOW_DIR := $(BUILD)/ci-check-flow$(GRADE_SUFFIX)
check_flow_run = CHECK_DEF=$(1) CHECK_PENDING=signoff/pending CHECK_CORNER=$(3) FLOW_FUNC_SDC=$(GRADE_FUNC_SDC) \
    CHECK_DRC=$(FLOW_DIR)/route_eco_drc.rpt \
    $(OPENROAD) -exit -no_init -no_splash -threads 4 scripts/check_flow.tcl > $(2) 2>&1
check_flow: $(FLOW_DIR)/fill.stamp scripts/check_flow.tcl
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
equiv: $(FLOW_DIR)/fill.stamp $(SYNTH_DIR)/synth.stamp
	@mkdir -p $(EQUIV_DIR)
	$(EQUIV_CHECK) $(EQUIV_DIR)/final $(FINAL_NETLIST) $(SYNTH_DIR)/stages $(RTL)
	perl -0pe 's/ BUFx(\d+)_ASAP7_75t_(\w+)( \S+ \(\.A\([^()]*\),\s*\.Y\(bist_pass\)\);)/ INVx$$1_ASAP7_75t_$$2$$3/' \
	    $(FINAL_NETLIST) > $(EQUIV_DIR)/inverted_port.v
	! cmp -s $(FINAL_NETLIST) $(EQUIV_DIR)/inverted_port.v
	$(EQUIV_CHECK) $(EQUIV_DIR)/inverted_port $(EQUIV_DIR)/inverted_port.v $(SYNTH_DIR)/stages $(RTL); \
	    test $$? -eq 1

# Continuous integration
# Every part runs, also after one has failed, with its output in $(CI_DIR). The
# closing line counts the parts. A part NAME@GRADE makes NAME with GRADE set. Making
# the folder here also gives a fresh clone its build folder.
CI_DIR := $(BUILD)/ci-parts
CI_PARTS := bench misses mutants coverage xcheck copy_check copy_check_bad unit flow \
    check_floorplan check_spares_placed check_spares_bad \
    check_flow early early@1g2 equiv scan_flush scan_flush_broken check_clock check_clock@1g2 check_clock_bad check_vt \
    check_vt_bad check_collar check_collar_bad docs_bad check_test_controls check_test_controls_bad \
    check_clock_rule check_clock_rule_bad capture_sim capture_sim_bad macro_clocks macro_clocks_bad \
    check_joined_inputs check_joined_inputs_bad reset_words
ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for part in $(CI_PARTS); do \
	    case $$part in \
	        flow) targets="$(FLOW_STAGES) $(RELEASE_STAGES)" ;; \
	        *@*) targets="$${part%@*} GRADE=$${part#*@}" ;; \
	        *) targets=$$part ;; \
	    esac; \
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
