# Settling time and shape of the scan_en, scan_mode and bist_mode trees on the final layout

# Scan capture's constraints serve both grades, so the check runs once.
TEST_CONTROLS_DIR := $(BUILD)/test-controls
TEST_CONTROLS_SDC := constraints/capture.sdc
TEST_CONTROLS_CORNERS := slow fast
# Times that the tester keeps between a change of scan_en or scan_mode and the
# next clock edge, and after the edge before such a change (ns), as the test
# description gives them
SCAN_SETTLE_NS ?= 2.5
SCAN_HOLDOFF_NS ?= 0.5
# bist_mode is a functional input with the south edge's budget (minimum 0),
# so it has what that budget leaves of the period: 833 - 413.17 ps at the
# 1.2 GHz grade, the smaller of the two grades' 459 and 419.83 ps
BIST_SETTLE_NS ?= 0.41983
# Buffer levels from a pin to its loads, and inverters that stand in for
# buffers, allowed in each tree
TEST_CONTROLS_DEPTH_MAX ?= 6
TEST_CONTROLS_INVERTERS_MAX ?= 0
TEST_CONTROLS_LOGS = $(foreach corner,$(TEST_CONTROLS_CORNERS),$(TEST_CONTROLS_DIR)/test_controls_$(corner).log)

.PHONY: check_test_controls check_test_controls_bad

# $(call test_controls_run,CORNER,FOLDER,ALLOWANCE_NS[,HOLDOFF_NS[,RESET_SOURCE[,DEPTH_MAX[,ODB[,PARASITICS[,BIST_NS]]]]]]):
# one session, its log and load table in FOLDER
test_controls_run = CHECK_ODB=$(if $(7),$(7),$(CHECK_ODB)) CHECK_CORNER=$(1) CHECK_SDC=$(TEST_CONTROLS_SDC) \
    CHECK_PARASITICS=$(if $(8),$(8),$(CHECK_PARASITICS)) CHECK_WORK=$(2) SCAN_SETTLE_NS=$(3) \
    BIST_SETTLE_NS=$(if $(9),$(9),$(BIST_SETTLE_NS)) \
    SCAN_HOLDOFF_NS=$(if $(4),$(4),$(SCAN_HOLDOFF_NS)) $(if $(5),CHECK_RESET_SOURCE='$(5)') \
    CHECK_DEPTH_MAX=$(if $(6),$(6),$(TEST_CONTROLS_DEPTH_MAX)) CHECK_INVERTERS_MAX=$(TEST_CONTROLS_INVERTERS_MAX) \
    $(PNR) scripts/check_test_controls.tcl > $(2)/test_controls_$(1).log 2>&1

check_test_controls: $(CHECK_ODB) scripts/check_test_controls.tcl $(TEST_CONTROLS_SDC)
	@mkdir -p $(TEST_CONTROLS_DIR)
	@failed=0; \
	for corner in $(TEST_CONTROLS_CORNERS); do \
	    $(call test_controls_run,$$corner,$(TEST_CONTROLS_DIR),$(SCAN_SETTLE_NS)) || failed=1; \
	    grep -E '^(FAIL|corner|tree|shape|settle|hold|reset bypass)' $(TEST_CONTROLS_DIR)/test_controls_$$corner.log; \
	    tail -n 1 $(TEST_CONTROLS_DIR)/test_controls_$$corner.log | grep -q '^check_test_controls: passed' || failed=1; \
	done; \
	{ grep -h '^control ' $(TEST_CONTROLS_LOGS) | head -n 1; \
	  grep -hE '^(scan_en|scan_mode|bist_mode) ' $(TEST_CONTROLS_LOGS); \
	  grep -h '^times ' $(TEST_CONTROLS_LOGS) | head -n 1; } | tee $(TEST_CONTROLS_DIR)/table.txt; \
	test $$(grep -cE '^(scan_en|scan_mode|bist_mode) ' $(TEST_CONTROLS_DIR)/table.txt) -eq 6 || \
	    { echo "FAIL the table lacks a control or a corner"; failed=1; }; \
	test $$failed -eq 0

# The slow corner with 0.2 ns allowed, under scan_en's measured settling time,
# must fail, and so must a hold-off of 0.01 ns, under scan_mode's measured
# wait (scan_en's planned tree needs none), 0.001 ns for bist_mode, and a depth limit of 3. A copy of
# the layout with scan_en's trunk and first tap turned into inverters, which
# keeps every load's polarity, must count two inverters in place of buffers.
TEST_CONTROLS_INVERTED := $(TEST_CONTROLS_DIR)/inverted/route_eco.odb
TEST_CONTROLS_UNMARKED := $(TEST_CONTROLS_DIR)/early_reset/route_eco.odb
test_controls_copy = CHECK_ODB=$(CHECK_ODB) CHECK_COPY=$(2) CHECK_BREAK=$(1) \
    $(PNR) scripts/test_controls_broken.tcl > $(dir $(2))copy.log 2>&1
check_test_controls_bad: $(CHECK_ODB) scripts/check_test_controls.tcl scripts/test_controls_broken.tcl $(TEST_CONTROLS_SDC)
	@mkdir -p $(TEST_CONTROLS_DIR)/short_allowance $(TEST_CONTROLS_DIR)/short_holdoff $(TEST_CONTROLS_DIR)/short_bist \
	    $(TEST_CONTROLS_DIR)/early_reset $(TEST_CONTROLS_DIR)/shallow $(TEST_CONTROLS_DIR)/inverted
	! $(call test_controls_run,slow,$(TEST_CONTROLS_DIR)/short_allowance,0.2)
	grep '^FAIL scan_en settles in .* ps at the slow corner, over the allowance of 0.2 ns' \
	    $(TEST_CONTROLS_DIR)/short_allowance/test_controls_slow.log
	! $(call test_controls_run,slow,$(TEST_CONTROLS_DIR)/short_holdoff,$(SCAN_SETTLE_NS),0.01)
	grep '^FAIL scan_mode needs .* ps after the edge at the slow corner, over the hold-off of 0.01 ns' \
	    $(TEST_CONTROLS_DIR)/short_holdoff/test_controls_slow.log
	! $(call test_controls_run,slow,$(TEST_CONTROLS_DIR)/shallow,$(SCAN_SETTLE_NS),,,3)
	grep '^FAIL scan_en is .* levels deep, over the limit of 3' \
	    $(TEST_CONTROLS_DIR)/shallow/test_controls_slow.log
	! $(call test_controls_run,slow,$(TEST_CONTROLS_DIR)/short_bist,$(SCAN_SETTLE_NS),,,,,,0.001)
	grep '^FAIL bist_mode settles in .* ps at the slow corner, over the allowance of 0.001 ns' \
	    $(TEST_CONTROLS_DIR)/short_bist/test_controls_slow.log
	$(call test_controls_copy,inverters,$(TEST_CONTROLS_INVERTED))
	! $(call test_controls_run,slow,$(TEST_CONTROLS_DIR)/inverted,$(SCAN_SETTLE_NS),,,,$(TEST_CONTROLS_INVERTED),global_route)
	grep '^FAIL scan_en has 2 inverters in place of buffers, over the limit of 0' \
	    $(TEST_CONTROLS_DIR)/inverted/test_controls_slow.log
# On a copy whose reset bypass gates have lost their marking net names, with the
# synchronizer's first stage taken for the reset's source, the gates reach
# registers that the source does not, and must count as loads of no known
# class, as a gate that repair merged into the reset logic would
	$(call test_controls_copy,reset_names,$(TEST_CONTROLS_UNMARKED))
	! $(call test_controls_run,slow,$(TEST_CONTROLS_DIR)/early_reset,$(SCAN_SETTLE_NS),,u_sync.stages[0],,$(TEST_CONTROLS_UNMARKED))
	grep '^FAIL scan_mode load .* is of no class known for it' \
	    $(TEST_CONTROLS_DIR)/early_reset/test_controls_slow.log

# Tree shapes of a layout, level by level at both corners, whatever the check's verdict
# (make test_controls_record RECORD_ODB=... RECORD_FILE=...)
RECORD_ODB ?= $(CHECK_ODB)
RECORD_DIR := $(TEST_CONTROLS_DIR)/record
RECORD_FILE ?= $(RECORD_DIR)/record.txt
.PHONY: test_controls_record
test_controls_record: scripts/check_test_controls.tcl $(TEST_CONTROLS_SDC)
	@mkdir -p $(RECORD_DIR)
	@for corner in $(TEST_CONTROLS_CORNERS); do \
	    $(call test_controls_run,$$corner,$(RECORD_DIR),$(SCAN_SETTLE_NS),,,,$(RECORD_ODB)); \
	    tail -n 1 $(RECORD_DIR)/test_controls_$$corner.log | grep -q '^check_test_controls: ' || \
	        { echo "FAIL the $$corner session ended early"; tail -n 5 $(RECORD_DIR)/test_controls_$$corner.log; exit 1; }; \
	done
	@{ echo "Test-control trees of $(RECORD_ODB)"; \
	  for corner in $(TEST_CONTROLS_CORNERS); do \
	      echo; echo "corner $$corner"; \
	      grep -E '^(level|shape|tree|settle|hold|reset bypass|FAIL) ' $(RECORD_DIR)/test_controls_$$corner.log; \
	  done; echo; \
	  grep -h '^control ' $(RECORD_DIR)/test_controls_*.log | head -n 1; \
	  grep -hE '^(scan_en|scan_mode|bist_mode) ' $(TEST_CONTROLS_LOGS:$(TEST_CONTROLS_DIR)/%=$(RECORD_DIR)/%); \
	  grep -h '^times ' $(RECORD_DIR)/test_controls_*.log | head -n 1; } > $(RECORD_FILE)
	@cat $(RECORD_FILE)
