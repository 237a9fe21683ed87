# Scan shift simulation of the netlist through every chain

SCAN_DIR := $(BUILD)/scan
SCAN_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_CHAINS ?= $(FLOW_DIR)/scan_order.txt
SCAN_SEED ?= 1
SCAN_SOURCES := scripts/scan_flush.py tests/scan/scan_flush_tb.sv tb/macros/fakeram_256x64.v \
    tb/macros/fakeregfile_64x64.v

# $(call scan_check,NETLIST,NAME): flush every chain of NETLIST, working in $(SCAN_DIR)/NAME
scan_check = $(PYTHON) scripts/scan_flush.py check --netlist $(1) --chains $(SCAN_CHAINS) \
    --work $(SCAN_DIR)/$(2) --seed $(SCAN_SEED) --sim '$(call scan_run,$(SCAN_DIR)/$(2)/files.f)'

.PHONY: scan_flush scan_flush_broken

scan_flush: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_SOURCES)
	@mkdir -p $(SCAN_DIR)
	$(call scan_check,$(SCAN_NETLIST),flush) 2>&1 | tee $(SCAN_DIR)/flush.log
	tail -n 1 $(SCAN_DIR)/flush.log | grep -q '^scan_flush: passed'

# Two copies with one chain cut must fail: one with a scan input tied high,
# which gives wrong bits, and one with two neighbouring scan inputs swapped,
# which shortens the chain by one flop.
scan_flush_broken: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_SOURCES)
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_flush.py break --mode tie --chain 7 --position 400 \
	    --netlist $(SCAN_NETLIST) --out $(SCAN_DIR)/tied.v
	! cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/tied.v
	! $(call scan_check,$(SCAN_DIR)/tied.v,tied) > $(SCAN_DIR)/tied.log 2>&1
	grep -E '^scan_flush: FAIL' $(SCAN_DIR)/tied.log
	grep -q '^scan_flush: FAIL chain 7: [0-9]* wrong bits' $(SCAN_DIR)/tied.log
	$(PYTHON) scripts/scan_flush.py break --mode swap --chain 3 --position 500 \
	    --netlist $(SCAN_NETLIST) --out $(SCAN_DIR)/swapped.v
	! cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/swapped.v
	! $(call scan_check,$(SCAN_DIR)/swapped.v,swapped) > $(SCAN_DIR)/swapped.log 2>&1
	grep -E '^scan_flush: FAIL' $(SCAN_DIR)/swapped.log
	grep -q '^scan_flush: FAIL chain 3: [0-9]* flops shifted, [0-9]* listed' $(SCAN_DIR)/swapped.log
