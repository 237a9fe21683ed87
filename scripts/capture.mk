# Scan capture simulation of the final netlist against the synthesized netlist

CAPTURE_DIR := $(BUILD)/capture
CAPTURE_NETLIST ?= $(FLOW_DIR)/final.v
CAPTURE_CHAINS ?= $(FLOW_DIR)/scan_order.txt
CAPTURE_REFERENCE ?= $(SYNTH_DIR)/lsv.v
CAPTURE_PATTERNS ?= 64
CAPTURE_SEED ?= 1
CAPTURE_SOURCES := scripts/capture_sim.py scripts/scan_flush.py tests/capture/capture_tb.sv \
    tb/macros/fakeram_256x64.v tb/macros/fakeregfile_64x64.v

# $(call capture_check,NETLIST,NAME[,OPTIONS]): capture patterns on NETLIST, working in $(CAPTURE_DIR)/NAME
capture_check = $(PYTHON) scripts/capture_sim.py check --netlist $(1) --chains $(CAPTURE_CHAINS) \
    --reference $(CAPTURE_REFERENCE) --patterns $(CAPTURE_PATTERNS) --seed $(CAPTURE_SEED) \
    --work $(CAPTURE_DIR)/$(2) --sim '$(call capture_run,$(CAPTURE_DIR)/$(2)/files.f)' $(3)

.PHONY: capture_sim capture_sim_bad

capture_sim: $(CAPTURE_NETLIST) $(CAPTURE_CHAINS) $(CAPTURE_REFERENCE) $(CAPTURE_SOURCES)
	@mkdir -p $(CAPTURE_DIR)
	$(call capture_check,$(CAPTURE_NETLIST),run) 2>&1 | tee $(CAPTURE_DIR)/run.log
	tail -n 1 $(CAPTURE_DIR)/run.log | grep -q '^capture_sim: passed'

# Two bad inputs must fail. With one known expected bit flipped, the run must
# find that one bit and nothing else. On a copy of the netlist with the data
# input of one toggling flop tied low, the mismatches (one or more) must all be at that flop.
capture_sim_bad: $(CAPTURE_NETLIST) $(CAPTURE_CHAINS) $(CAPTURE_REFERENCE) $(CAPTURE_SOURCES)
	@mkdir -p $(CAPTURE_DIR)
	! $(call capture_check,$(CAPTURE_NETLIST),flipped,--flip-expected) > $(CAPTURE_DIR)/flipped.log 2>&1
	grep -E '^capture_sim: FAIL' $(CAPTURE_DIR)/flipped.log
	grep -q '^capture_sim: FAIL 1 mismatched bit at 1 flop, ' $(CAPTURE_DIR)/flipped.log
	test $$(grep -c '^capture_sim: FAIL' $(CAPTURE_DIR)/flipped.log) -eq 1
	$(PYTHON) scripts/capture_sim.py cut --netlist $(CAPTURE_NETLIST) --chains $(CAPTURE_CHAINS) \
	    --chain 9 --position 500 --out $(CAPTURE_DIR)/cut.v
	! cmp -s $(CAPTURE_NETLIST) $(CAPTURE_DIR)/cut.v
	! $(call capture_check,$(CAPTURE_DIR)/cut.v,cut) > $(CAPTURE_DIR)/cut.log 2>&1
	grep -E '^capture_sim: FAIL' $(CAPTURE_DIR)/cut.log
	grep -q '^capture_sim: FAIL [0-9]* mismatched bits\? at 1 flop, first .* chain 9 position 500:' \
	    $(CAPTURE_DIR)/cut.log
	test $$(grep -c '^capture_sim: FAIL' $(CAPTURE_DIR)/cut.log) -eq 1
