# Cells with two or more inputs on one net

JOINED_DIR := $(BUILD)/joined-inputs
JOINED_LEFS := $(wordlist 2,$(words $(GDS_LEFS)),$(GDS_LEFS))
joined_run = $(PYTHON) scripts/check_joined_inputs.py $(1) --lef $(JOINED_LEFS)

.PHONY: check_joined_inputs check_joined_inputs_bad joined_inputs_record

check_joined_inputs: $(FINAL_NETLIST) scripts/check_joined_inputs.py
	@mkdir -p $(JOINED_DIR)
	@$(call joined_run,$(FINAL_NETLIST)) > $(JOINED_DIR)/final.log; \
	status=$$?; cat $(JOINED_DIR)/final.log; exit $$status

# A copy whose first two-input NAND has its B pin moved onto the net of its A pin must fail
check_joined_inputs_bad: $(FINAL_NETLIST) scripts/check_joined_inputs.py
	@mkdir -p $(JOINED_DIR)
	awk '/^ *NAND2x[^ ]* / { cell = 1 } \
	    cell && /\.A\(/ { match($$0, /\.A\([^)]*\)/); net = substr($$0, RSTART + 3, RLENGTH - 4) } \
	    cell && /\.B\(/ && net != "" && !done { sub(/\.B\([^)]*\)/, ".B(" net ")"); done = 1 } \
	    /;/ { cell = 0; net = "" } { print }' $(FINAL_NETLIST) > $(JOINED_DIR)/joined.v
	! cmp -s $(FINAL_NETLIST) $(JOINED_DIR)/joined.v
	! $(call joined_run,$(JOINED_DIR)/joined.v) > $(JOINED_DIR)/joined.log
	grep '^FAIL joined inputs: .* (NAND2x[^ ]*) has A, B on net ' $(JOINED_DIR)/joined.log

# Every stage's netlist of a build (JOINED_SOURCE, this build by default), each cell with
# the first stage that has it joined
JOINED_SOURCE ?= $(BUILD)
JOINED_STAGES := floorplan power_grid scan_swap place_global scan_stitch place_detail clock_tree \
    route_global route_detail route_eco fill
joined_inputs_record:
	@mkdir -p $(JOINED_DIR)/stages
	for stage in $(JOINED_STAGES); do \
	    STAGE_DB=$(JOINED_SOURCE)/flow/$$stage.odb STAGE_NETLIST=$(JOINED_DIR)/stages/$$stage.v \
	        $(PNR) scripts/stage_netlist.tcl > $(JOINED_DIR)/stages/$$stage.log 2>&1 \
	        || { cat $(JOINED_DIR)/stages/$$stage.log; exit 1; }; \
	done
	$(call joined_run,--record synthesis=$(JOINED_SOURCE)/synth/lsv.v \
	    $(foreach stage,$(JOINED_STAGES),$(stage)=$(JOINED_DIR)/stages/$(stage).v) \
	    final=$(JOINED_SOURCE)/flow/final.v) > $(JOINED_DIR)/record.txt
	cat $(JOINED_DIR)/record.txt
