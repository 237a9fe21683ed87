# Memory collars on the final netlist, and static IR drop in the BIST mode

COLLAR_DIR := $(BUILD)/collar
COLLAR_NETLIST ?= $(FLOW_DIR)/final.v
COLLAR_KIT ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
COLLAR_MACRO_LIBS := $(COLLAR_KIT)/fakeram_256x64.lib $(COLLAR_KIT)/fakeregfile_64x64.lib
COLLAR_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
    $(wildcard $(COLLAR_KIT)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) $(COLLAR_MACRO_LIBS)
IR_REPORT ?= $(BUILD)/signoff/lsv/report.json
IR_CONFIG ?= signoff/lsv.toml
IR_LIMITS ?= signoff/lsv.limits.toml
# The BIST estimate's outputs, one folder for each speed grade
IR_DIR := $(COLLAR_DIR)/ir_bist$(GRADE_SUFFIX)

.PHONY: check_collar check_collar_bad check_ir_bist check_ir_bist_bad

# $(call collar_run,NETLIST,LOG)
collar_run = $(PYTHON) scripts/check_collar.py $(1) --liberty $(COLLAR_LIBS) --select-register '^bist_mode_taken' > $(2) 2>&1

check_collar: $(COLLAR_NETLIST) scripts/check_collar.py
	@mkdir -p $(COLLAR_DIR)
	@$(call collar_run,$(COLLAR_NETLIST),$(COLLAR_DIR)/collar.log); \
	status=$$?; cat $(COLLAR_DIR)/collar.log; exit $$status

# Two broken copies must fail: one with a gate held by bist_mode in series with
# the first read-data bit, and one with a macro's ce_in wired past its test mux
# to a functional register of lane 0.
check_collar_bad: $(COLLAR_NETLIST) scripts/check_collar.py
	@mkdir -p $(COLLAR_DIR)
	net=$$(grep -m1 -oE '\.rd_out\(\{[^,]+' $(COLLAR_NETLIST) | sed 's/.*{//'); \
	test -n "$$net"; \
	sed -e "0,/\.rd_out({$$net,/s//.rd_out({collar_series_in,/" \
	    -e "s/^endmodule/ AND2x2_ASAP7_75t_R collar_series (.A(collar_series_in), .B(bist_mode), .Y($$net));\nendmodule/" \
	    $(COLLAR_NETLIST) > $(COLLAR_DIR)/series_gate.v
	! cmp -s $(COLLAR_NETLIST) $(COLLAR_DIR)/series_gate.v
	! $(call collar_run,$(COLLAR_DIR)/series_gate.v,$(COLLAR_DIR)/series_gate.log)
	grep '^FAIL .*/rd_out\[63\]: collar_series\.B on the read path has test port' $(COLLAR_DIR)/series_gate.log
	register=$$(awk '/^ SDFH/ && /\\lane\[0\]\.u_lane\./ && !/u_coef_ram|u_vec_ram/ {found = 1} \
	    found && match($$0, /\.QN\([^)]*\)/) {print substr($$0, RSTART + 4, RLENGTH - 5); exit}' $(COLLAR_NETLIST)); \
	test -n "$$register"; \
	sed "0,/\.ce_in([^)]*)/s//.ce_in($$register)/" $(COLLAR_NETLIST) > $(COLLAR_DIR)/no_mux.v
	! cmp -s $(COLLAR_NETLIST) $(COLLAR_DIR)/no_mux.v
	! $(call collar_run,$(COLLAR_DIR)/no_mux.v,$(COLLAR_DIR)/no_mux.log)
	grep '^FAIL .*/ce_in: no cell in its cone reads bist_mode_taken' $(COLLAR_DIR)/no_mux.log

# $(call ir_bist_run,REPORT,LOG)
ir_bist_run = $(PYTHON) scripts/check_ir_bist.py $(1) --config $(IR_CONFIG) \
    --limits $(IR_LIMITS) --liberty $(COLLAR_MACRO_LIBS) > $(2) 2>&1

check_ir_bist: scripts/check_ir_bist.py
	@mkdir -p $(IR_DIR)
	@$(call ir_bist_run,$(IR_REPORT),$(IR_DIR)/ir_bist.log); \
	status=$$?; cat $(IR_DIR)/ir_bist.log; exit $$status

# A copy of the report, beside the same power and voltage tables, with the
# functional drop raised to 6%, twice the specification's limit, must fail
check_ir_bist_bad: scripts/check_ir_bist.py
	@mkdir -p $(IR_DIR)/raised_drop
	ln -sfn $(abspath $(dir $(IR_REPORT))power) $(IR_DIR)/raised_drop/power
	ln -sfn $(abspath $(dir $(IR_REPORT))ir) $(IR_DIR)/raised_drop/ir
	sed -E 's/("ir_drop_pct": *)[0-9.eE+-]+/\16.0/' $(IR_REPORT) > $(IR_DIR)/raised_drop/report.json
	! cmp -s $(IR_REPORT) $(IR_DIR)/raised_drop/report.json
	! $(call ir_bist_run,$(IR_DIR)/raised_drop/report.json,$(IR_DIR)/raised_drop.log)
	grep '^FAIL BIST static IR drop .* over the specification' $(IR_DIR)/raised_drop.log
