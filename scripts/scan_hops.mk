# Scan hops of the routed layout by clock-gate domain and fast-corner clock arrival

SCAN_HOPS_ODB ?= $(CHECK_ODB)
SCAN_HOPS_DIR := $(BUILD)/scan_hops

.PHONY: scan_hops scan_hops_bad
scan_hops: $(SCAN_HOPS_ODB) scripts/scan_hops.tcl scripts/scan_hops.py
	@mkdir -p $(SCAN_HOPS_DIR)
	HOPS_ODB=$(SCAN_HOPS_ODB) HOPS_TABLE=$(SCAN_HOPS_DIR)/hops.tsv FLOW_SDC=$(GRADE_FLOW_SDC) \
	    $(PNR) scripts/scan_hops.tcl > $(SCAN_HOPS_DIR)/hops.log 2>&1 || { tail -5 $(SCAN_HOPS_DIR)/hops.log; false; }
	$(PYTHON) scripts/scan_hops.py $(SCAN_HOPS_DIR)/hops.tsv | tee $(SCAN_HOPS_DIR)/hops.txt

# A table with one arrival difference that is no number must fail
scan_hops_bad: scan_hops
	@mkdir -p $(SCAN_HOPS_DIR)/bad
	awk -F'\t' -v OFS='\t' 'NR == 2 { $$8 = "n/a" } { print }' $(SCAN_HOPS_DIR)/hops.tsv > $(SCAN_HOPS_DIR)/bad/hops.tsv
	! $(PYTHON) scripts/scan_hops.py $(SCAN_HOPS_DIR)/bad/hops.tsv > $(SCAN_HOPS_DIR)/bad/hops.txt 2>&1
	grep '^FAIL .*difference_ps .* is no number' $(SCAN_HOPS_DIR)/bad/hops.txt
