# Scan chain, pin and spare cluster tables of the routed layout, for the test and integration documents

DOCS_DIR ?= $(BUILD)/docs
# The commit whose layout build/flow holds; give it when the build is older than the checkout
DOCS_LAYOUT ?= $(shell git rev-parse --short HEAD)
DOCS_NETLIST ?= $(FINAL_NETLIST)
DOCS_DEF ?= $(FINAL_DEF)
DOCS_CHAINS ?= $(SCAN_CHAINS)
DOCS_CELL_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

.PHONY: docs docs_bad

# The tables only read the layout, so they do not ask for the flow stages. A
# missing file fails the script. doc/pins.inc, doc/scan_chains.inc and doc/spares.inc are
# copies of these outputs, taken from the layout that the documents name.
docs:
	@mkdir -p $(DOCS_DIR)
	$(PYTHON) scripts/pin_table.py $(DOCS_DEF) --layout $(DOCS_LAYOUT) --out $(DOCS_DIR)/pins.inc
	$(PYTHON) scripts/scan_table.py --netlist $(DOCS_NETLIST) --def $(DOCS_DEF) --chains $(DOCS_CHAINS) \
	    --layout $(DOCS_LAYOUT) --out $(DOCS_DIR)/scan_chains.inc
	$(PYTHON) scripts/spare_table.py $(DOCS_DEF) --lef $(DOCS_CELL_LEF) --layout $(DOCS_LAYOUT) \
	    --out $(DOCS_DIR)/spares.inc

# A DEF with the pin scan_out[5] removed must fail both tables, a netlist
# whose first scan input is tied high must fail the chain trace, and a DEF
# without its spare cells must fail the spare table.
docs_bad:
	@mkdir -p $(DOCS_DIR)/bad
	sed '/^    - scan_out\[5\] /,/;$$/d' $(DOCS_DEF) > $(DOCS_DIR)/bad/missing_pin.def
	! cmp -s $(DOCS_DEF) $(DOCS_DIR)/bad/missing_pin.def
	! $(PYTHON) scripts/pin_table.py $(DOCS_DIR)/bad/missing_pin.def --layout $(DOCS_LAYOUT) \
	    --out $(DOCS_DIR)/bad/pins.inc > $(DOCS_DIR)/bad/pins.log
	grep '^pin_table: FAIL .*PINS declares [0-9]* pins but holds' $(DOCS_DIR)/bad/pins.log
	! $(PYTHON) scripts/scan_table.py --netlist $(DOCS_NETLIST) --def $(DOCS_DIR)/bad/missing_pin.def \
	    --chains $(DOCS_CHAINS) --layout $(DOCS_LAYOUT) --out $(DOCS_DIR)/bad/scan_chains.inc \
	    > $(DOCS_DIR)/bad/scan_def.log
	grep '^scan_table: FAIL .*PINS declares [0-9]* pins but holds' $(DOCS_DIR)/bad/scan_def.log
	sed "0,/\.SI([^)]*)/s//.SI(1'b1)/" $(DOCS_NETLIST) > $(DOCS_DIR)/bad/tied_scan_input.v
	! cmp -s $(DOCS_NETLIST) $(DOCS_DIR)/bad/tied_scan_input.v
	! $(PYTHON) scripts/scan_table.py --netlist $(DOCS_DIR)/bad/tied_scan_input.v --def $(DOCS_DEF) \
	    --chains $(DOCS_CHAINS) --layout $(DOCS_LAYOUT) --out $(DOCS_DIR)/bad/scan_chains.inc \
	    > $(DOCS_DIR)/bad/scan_netlist.log
	grep '^scan_table: FAIL chain [0-9]*: ' $(DOCS_DIR)/bad/scan_netlist.log
	grep -v '^    - spare_' $(DOCS_DEF) > $(DOCS_DIR)/bad/no_spares.def
	! cmp -s $(DOCS_DEF) $(DOCS_DIR)/bad/no_spares.def
	! $(PYTHON) scripts/spare_table.py $(DOCS_DIR)/bad/no_spares.def --lef $(DOCS_CELL_LEF) \
	    --layout $(DOCS_LAYOUT) --out $(DOCS_DIR)/bad/spares.inc > $(DOCS_DIR)/bad/spares.log
	grep '^spare_table: FAIL .*COMPONENTS declares [0-9]* components but holds' $(DOCS_DIR)/bad/spares.log
