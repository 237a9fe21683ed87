# Coefficient macro clocks and reads, checked by a monitor bound into the RTL

MACRO_CLOCKS_DIR := $(BUILD)/macro-clocks
MACRO_CLOCKS_MONITOR := tests/clocks/lsv_macro_clocks.sv
MACRO_CLOCKS_RUNS := workload bist
MACRO_CLOCKS_TIMEOUT_S := 900

# $(call macro_clocks_runs,DIR,LANE_FILE): the port-level bench with the monitor, each run of
# MACRO_CLOCKS_RUNS on the RTL with LANE_FILE for rtl/lsv_lane.sv, into DIR/RUN.log. A run that
# times out or crashes leaves no summary line, which every caller requires.
define macro_clocks_runs
for run in $(MACRO_CLOCKS_RUNS); do \
    printf '%s\n' $(patsubst rtl/lsv_lane.sv,$(2),$(RTL)) tb/macros/*.v tb/lsv_tb.sv \
        $(MACRO_CLOCKS_MONITOR) +incdir+tb +test=$$run > $(1)/$$run.f; \
    start=$$(date +%s); \
    timeout $(MACRO_CLOCKS_TIMEOUT_S) $(call bench_run,$(1)/$$run.f) > $(1)/$$run.log 2>&1; \
    echo "$$run: exit $$?, $$(( $$(date +%s) - start )) s"; \
done
endef

.PHONY: macro_clocks macro_clocks_bad

# Both runs must end with the bench passing, no failure line and the monitor's summary.
macro_clocks: $(RTL) tb/lsv_tb.sv $(MACRO_CLOCKS_MONITOR)
	@mkdir -p $(MACRO_CLOCKS_DIR)/rtl
	@$(call macro_clocks_runs,$(MACRO_CLOCKS_DIR)/rtl,rtl/lsv_lane.sv)
	@failed=0; \
	for run in $(MACRO_CLOCKS_RUNS); do \
	    log=$(MACRO_CLOCKS_DIR)/rtl/$$run.log; \
	    grep '^MACRO CLOCKS ' $$log || { echo "macro_clocks $$run: FAIL, no summary"; failed=1; }; \
	    if grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	        echo "macro_clocks $$run: passed"; \
	    else \
	        echo "macro_clocks $$run: FAIL"; grep -m 20 '^BENCH FAIL' $$log; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0

# Two copies of the lane, each made by a script of tests/clocks/mutants/, that keep the block's
# function and must each fail one check of the monitor in both runs: the page pair on one gate
# gives idle edges, and no word reuse gives rows with too many reads.
MACRO_CLOCKS_MUTANTS := pair_gate:idle_edge no_reuse:read_count

macro_clocks_bad: $(RTL) tb/lsv_tb.sv $(MACRO_CLOCKS_MONITOR) $(wildcard tests/clocks/mutants/*.pl)
	@failed=0; \
	for entry in $(MACRO_CLOCKS_MUTANTS); do \
	    mutant=$${entry%%:*}; kind=$${entry#*:}; kind=$${kind//_/ }; \
	    dir=$(MACRO_CLOCKS_DIR)/$$mutant; \
	    mkdir -p $$dir; \
	    perl -0777 -p tests/clocks/mutants/$$mutant.pl rtl/lsv_lane.sv > $$dir/lsv_lane.sv \
	        || { echo "macro_clocks_bad $$mutant: FAIL, the copy could not be made"; failed=1; continue; }; \
	    $(call macro_clocks_runs,$$dir,$$dir/lsv_lane.sv); \
	    for run in $(MACRO_CLOCKS_RUNS); do \
	        log=$$dir/$$run.log; \
	        if grep "^BENCH FAIL macro clocks $$kind: [0-9]* faults" $$log \
	            && grep -q '^MACRO CLOCKS ' $$log && grep -q '^BENCH PASS' $$log; then \
	            echo "macro_clocks_bad $$mutant $$run: failed as expected"; \
	        else \
	            echo "macro_clocks_bad $$mutant $$run: FAIL, no $$kind failure with the bench passing"; \
	            failed=1; \
	        fi; \
	    done; \
	done; \
	test $$failed -eq 0
