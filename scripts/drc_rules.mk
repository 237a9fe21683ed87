# Sign-off DRC markers by rule

DRC_RULES_DIR := $(BUILD)/drc-rules
DRC_SIGNOFF := $(BUILD)/signoff/$(SIGNOFF_NAME)

.PHONY: drc_rules drc_rules_bad

drc_rules: scripts/drc_rules.py
	@mkdir -p $(DRC_RULES_DIR)
	@$(PYTHON) scripts/drc_rules.py $(DRC_SIGNOFF)/drc --report $(DRC_SIGNOFF)/report.json \
	    > $(DRC_RULES_DIR)/rules.txt; status=$$?; cat $(DRC_RULES_DIR)/rules.txt; exit $$status

# A report whose stock marker count is one higher than the markers listed must fail
drc_rules_bad: scripts/drc_rules.py
	@mkdir -p $(DRC_RULES_DIR)
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    report["figures"]["drc_stock_markers"] += 1; json.dump(report, open(sys.argv[2], "w"))' \
	    $(DRC_SIGNOFF)/report.json $(DRC_RULES_DIR)/one_more.json
	! $(PYTHON) scripts/drc_rules.py $(DRC_SIGNOFF)/drc --report $(DRC_RULES_DIR)/one_more.json \
	    > $(DRC_RULES_DIR)/one_more.log
	grep '^FAIL drc rules: [0-9,]* markers by rule, the sign-off counts ' $(DRC_RULES_DIR)/one_more.log
