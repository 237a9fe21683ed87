# Vector copy checker seen to fail on a bad input

COPY_CHECK_DIR := $(BUILD)/copy-check
COPY_CHECK_LANE := 2

.PHONY: copy_check_bad

# The four-state bench with lane 2's checker expecting the other copy on every read. Lane 2 must
# fail and end the run with a failure line. The other lanes and the bench's own checks must pass,
# so that the failure comes from the bad input alone.
copy_check_bad: $(RTL) tb/lsv_xcheck_tb.sv tb/lsv_copy_check.sv
	@mkdir -p $(COPY_CHECK_DIR)
	printf '%s\n' $(RTL) tb/macros/*.v tb/lsv_xcheck_tb.sv tb/lsv_copy_check.sv \
	    +copy_check_fault=$(COPY_CHECK_LANE) > $(COPY_CHECK_DIR)/fault.f
	$(call xcheck_run,$(COPY_CHECK_DIR)/fault.f) > $(COPY_CHECK_DIR)/fault.log 2>&1 || true
	grep -m 4 '^BENCH FAIL copy lane $(COPY_CHECK_LANE) cycle' $(COPY_CHECK_DIR)/fault.log
	tail -n 1 $(COPY_CHECK_DIR)/fault.log | grep '^BENCH FAIL copy lane $(COPY_CHECK_LANE): [0-9]* checks failed'
	grep -q '^BENCH PASS' $(COPY_CHECK_DIR)/fault.log
	! grep '^BENCH FAIL' $(COPY_CHECK_DIR)/fault.log | grep -v '^BENCH FAIL copy lane $(COPY_CHECK_LANE)[ :]'

.PHONY: copy_check

# The port-level bench with the checker bound in, on the runs that cover warm starts and
# steps of six to ten sweeps. Each run must pass with no checker failure.
COPY_CHECK_RUNS := workload cold
copy_check: $(RTL) tb/lsv_tb.sv tb/lsv_copy_check.sv
	@mkdir -p $(COPY_CHECK_DIR)
	@failed=0; \
	for run in $(COPY_CHECK_RUNS); do \
	    printf '%s\n' $(RTL) tb/macros/*.v tb/lsv_tb.sv tb/lsv_copy_check.sv +incdir+tb +test=$$run \
	        > $(COPY_CHECK_DIR)/$$run.f; \
	    $(call bench_run,$(COPY_CHECK_DIR)/$$run.f) > $(COPY_CHECK_DIR)/$$run.log 2>&1; \
	    if tail -n 1 $(COPY_CHECK_DIR)/$$run.log | grep -q '^BENCH PASS' \
	        && ! grep -q '^BENCH FAIL' $(COPY_CHECK_DIR)/$$run.log; then \
	        echo "copy_check $$run: passed"; \
	    else \
	        echo "copy_check $$run: FAIL"; grep -m 5 '^BENCH FAIL' $(COPY_CHECK_DIR)/$$run.log; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0
