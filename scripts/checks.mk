# Clock insertion and SLVT share of the final layout

# One folder for each speed grade (GRADE_SUFFIX, set by the Makefile)
CHECKS_DIR := $(BUILD)/checks$(GRADE_SUFFIX)
CHECK_ODB ?= $(FLOW_DIR)/route_detail.odb
CHECK_DEF ?= $(FLOW_DIR)/final.def
# extract on a routed database, global_route on one that is routed globally only
CHECK_PARASITICS ?= extract
CHECK_CORNERS := slow fast

.PHONY: check_clock check_clock_bad check_vt check_vt_bad

# $(call clock_run,CORNER,FOLDER[,ENVIRONMENT]): one session per corner, log and
# sink table in FOLDER
clock_run = $(3) CHECK_ODB=$(CHECK_ODB) CHECK_CORNER=$(1) FLOW_FUNC_SDC=$(GRADE_FUNC_SDC) \
    CHECK_PARASITICS=$(CHECK_PARASITICS) CHECK_WORK=$(2) \
    $(PNR) scripts/check_clock.tcl > $(2)/clock_$(1).log 2>&1

check_clock: $(CHECK_ODB) scripts/check_clock.tcl $(GRADE_FUNC_SDC)
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	    $(call clock_run,$$corner,$(CHECKS_DIR)) || failed=1; \
	    grep -E '^(FAIL|corner|register|macro|insertion|check_clock)' $(CHECKS_DIR)/clock_$$corner.log; \
	    tail -n 1 $(CHECKS_DIR)/clock_$$corner.log | grep -q '^check_clock: passed' || failed=1; \
	done; \
	test $$failed -eq 0

# The slow corner again with the limit lowered to 200 ps, under the measured figure, must fail
check_clock_bad: $(CHECK_ODB) scripts/check_clock.tcl
	@mkdir -p $(CHECKS_DIR)/low_limit
	! $(call clock_run,slow,$(CHECKS_DIR)/low_limit,CLOCK_INSERTION_LIMIT_PS=200)
	grep '^FAIL insertion delay .* over the limit of 200 ps' $(CHECKS_DIR)/low_limit/clock_slow.log

check_vt: $(CHECK_DEF) scripts/check_vt.py
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/check_vt.py $(CHECK_DEF) > $(CHECKS_DIR)/vt.log; \
	status=$$?; cat $(CHECKS_DIR)/vt.log; exit $$status

# A copy with every RVT logic cell turned into its SLVT twin must fail
check_vt_bad: $(CHECK_DEF) scripts/check_vt.py
	@mkdir -p $(CHECKS_DIR)
	sed '/^COMPONENTS/,/^END COMPONENTS/{/ \(TAPCELL\|FILLER\|DECAP\)/!s/_ASAP7_75t_R /_ASAP7_75t_SL /}' \
	    $(CHECK_DEF) > $(CHECKS_DIR)/slvt.def
	! cmp -s $(CHECK_DEF) $(CHECKS_DIR)/slvt.def
	! $(PYTHON) scripts/check_vt.py $(CHECKS_DIR)/slvt.def > $(CHECKS_DIR)/slvt.log
	grep '^FAIL SLVT share' $(CHECKS_DIR)/slvt.log

# Hold buffers of the routed database by endpoint class, one session a corner, under
# the grade's flow constraints
.PHONY: hold_classes hold_classes_bad
hold_run = HOLD_ODB=$(CHECK_ODB) HOLD_CORNER=$(1) FLOW_SDC=$(GRADE_FLOW_SDC) HOLD_TABLE=$(CHECKS_DIR)/hold_$(1).tsv \
    $(PNR) scripts/hold_paths.tcl > $(CHECKS_DIR)/hold_$(1).log 2>&1
hold_classes: $(CHECK_ODB) scripts/hold_paths.tcl scripts/hold_classes.py
	@mkdir -p $(CHECKS_DIR)
	$(call hold_run,slow)
	$(call hold_run,fast)
	$(PYTHON) scripts/hold_classes.py $(CHECKS_DIR)/hold_slow.tsv $(CHECKS_DIR)/hold_fast.tsv \
	    | tee $(CHECKS_DIR)/hold_classes.txt

# A fast-corner table with one slack that is no number must fail
hold_classes_bad: hold_classes
	@mkdir -p $(CHECKS_DIR)/bad
	awk -F'\t' -v OFS='\t' 'NR == 2 { $$3 = "n/a" } { print }' $(CHECKS_DIR)/hold_fast.tsv \
	    > $(CHECKS_DIR)/bad/hold_fast.tsv
	! $(PYTHON) scripts/hold_classes.py $(CHECKS_DIR)/hold_slow.tsv $(CHECKS_DIR)/bad/hold_fast.tsv \
	    > $(CHECKS_DIR)/bad/hold_classes.log 2>&1
	grep '^FAIL .*slack .* is no number' $(CHECKS_DIR)/bad/hold_classes.log

# Vt mix of the final layout by count, area and leakage, the leakage from the
# grade's sign-off power table
.PHONY: vt_mix vt_mix_bad
VT_LEFS := $(foreach tag,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
VT_POWER := $(dir $(IR_REPORT))power/instances.tsv
vt_mix: $(CHECK_DEF) scripts/check_vt.py
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/check_vt.py $(CHECK_DEF) --lef $(VT_LEFS) --power $(VT_POWER) > $(CHECKS_DIR)/vt_mix.log; \
	status=$$?; cat $(CHECKS_DIR)/vt_mix.log; exit $$status

# A power table with one leakage that is no number must fail
vt_mix_bad: $(CHECK_DEF) scripts/check_vt.py
	@mkdir -p $(CHECKS_DIR)/bad
	awk -F'\t' -v OFS='\t' 'NR == 2 { $$5 = "n/a" } { print }' $(VT_POWER) > $(CHECKS_DIR)/bad/instances.tsv
	! cmp -s $(VT_POWER) $(CHECKS_DIR)/bad/instances.tsv
	! $(PYTHON) scripts/check_vt.py $(CHECK_DEF) --lef $(VT_LEFS) --power $(CHECKS_DIR)/bad/instances.tsv \
	    > $(CHECKS_DIR)/bad/vt_mix.log
	grep '^FAIL .*leakage .* is no number' $(CHECKS_DIR)/bad/vt_mix.log
