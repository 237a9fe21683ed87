# Input-port and functional D pin hold buffers against the setup paths that share their nets
# and the clock structure of their registers. Hold at the fast corner with the flow's
# constraints, setup at the slow corner with the grade's functional constraints.
.PHONY: hold_record hold_record_bad
HOLD_RECORD_DIR := $(BUILD)/record$(GRADE_SUFFIX)
hold_record_run = HOLD_ODB=$(CHECK_ODB) HOLD_CORNER=$(1) FLOW_SDC=$(2) HOLD_TABLE=$(HOLD_RECORD_DIR)/hold_$(1).tsv \
    HOLD_ENDPOINTS_FROM=$(3) \
    $(PNR) scripts/hold_record.tcl > $(HOLD_RECORD_DIR)/hold_$(1).log 2>&1
hold_record: $(CHECK_ODB) scripts/hold_record.tcl scripts/hold_record.py scripts/hold_classes.py
	@mkdir -p $(HOLD_RECORD_DIR)
	$(call hold_record_run,fast,$(GRADE_FLOW_SDC))
	$(call hold_record_run,slow,$(GRADE_FUNC_SDC),$(HOLD_RECORD_DIR)/hold_fast.tsv)
	$(PYTHON) scripts/hold_record.py $(HOLD_RECORD_DIR)/hold_slow.tsv $(HOLD_RECORD_DIR)/hold_fast.tsv \
	    > $(HOLD_RECORD_DIR)/record.txt
	tail -n 1 $(HOLD_RECORD_DIR)/record.txt

# A slow-corner table whose worst setup slack is no number must fail
hold_record_bad: hold_record
	@mkdir -p $(HOLD_RECORD_DIR)/bad
	sed 's/^worst_setup\t.*/worst_setup\tn\/a/' $(HOLD_RECORD_DIR)/hold_slow.tsv > $(HOLD_RECORD_DIR)/bad/hold_slow.tsv
	! cmp -s $(HOLD_RECORD_DIR)/hold_slow.tsv $(HOLD_RECORD_DIR)/bad/hold_slow.tsv
	! $(PYTHON) scripts/hold_record.py $(HOLD_RECORD_DIR)/bad/hold_slow.tsv $(HOLD_RECORD_DIR)/hold_fast.tsv \
	    > $(HOLD_RECORD_DIR)/bad/record.log 2>&1
	grep '^FAIL .*n/a.* is no number' $(HOLD_RECORD_DIR)/bad/record.log
