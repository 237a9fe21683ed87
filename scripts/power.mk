# Power by group of a sign-off run, and the power in a quiet window of the workload

POWER_DIR := $(BUILD)/power$(GRADE_SUFFIX)
POWER_RUN ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
POWER_CONFIG ?= $(SIGNOFF_CONFIG)
POWER_NETLIST ?= $(POWER_RUN)/layout/final.v
# Step 2 of the workload strobes on edge 24102, and its last port activity (the end of its
# current packet) is on edge 30338. The quiet window starts 764 edges later and ends 10 edges
# before the strobe of step 3.
POWER_QUIET_EDGES ?= 31102 35092
POWER_IDLE_SOURCES := scripts/power_idle.py scripts/power_idle.tcl scripts/scan_flush.py \
    tests/power/power_window.sv tb/lsv_tb.sv tb/lsv_tb_runs.svh tb/macros/fakeram_256x64.v \
    tb/macros/fakeregfile_64x64.v

# $(call power_simulate,WORK,FIRST LAST): the workload on the netlist, dumped from the sign-off's
# window to the end of the quiet window
power_simulate = $(PYTHON) scripts/power_idle.py simulate --netlist $(POWER_NETLIST) --run $(POWER_RUN) \
    --quiet-edges $(2) --work $(1) --sim '$(call bench_run,$(1)/files.f)'

.PHONY: power_breakdown power_breakdown_bad power_idle power_idle_bad

power_breakdown: scripts/power_breakdown.py
	@mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/power_breakdown.py $(POWER_RUN) --config $(POWER_CONFIG) | tee $(POWER_DIR)/breakdown.md
	tail -n 1 $(POWER_DIR)/breakdown.md | grep -q '^power_breakdown: passed'

# Two broken copies of the instance table must fail: one without the first coefficient macro,
# whose power the groups then miss, and one with a figure that is not a number.
power_breakdown_bad: scripts/power_breakdown.py
	@mkdir -p $(POWER_DIR)/bad
	awk -F'\t' '$$2 == "fakeram_256x64" && !dropped++ { next } { print }' \
	    $(POWER_RUN)/power/instances.tsv > $(POWER_DIR)/bad/dropped.tsv
	test $$(wc -l < $(POWER_DIR)/bad/dropped.tsv) -eq $$(( $$(wc -l < $(POWER_RUN)/power/instances.tsv) - 1 ))
	! $(PYTHON) scripts/power_breakdown.py $(POWER_RUN) --config $(POWER_CONFIG) \
	    --instances $(POWER_DIR)/bad/dropped.tsv > $(POWER_DIR)/bad/dropped.log 2>&1
	grep -E '^power_breakdown: FAIL the groups add up to' $(POWER_DIR)/bad/dropped.log
	awk -F'\t' 'BEGIN { OFS = "\t" } NR == 2 { $$6 = "n/a" } { print }' \
	    $(POWER_RUN)/power/instances.tsv > $(POWER_DIR)/bad/unread.tsv
	! $(PYTHON) scripts/power_breakdown.py $(POWER_RUN) --config $(POWER_CONFIG) \
	    --instances $(POWER_DIR)/bad/unread.tsv > $(POWER_DIR)/bad/unread.log 2>&1
	grep -E '^power_breakdown: FAIL .*unread.tsv: cannot read line 2$$' $(POWER_DIR)/bad/unread.log

power_idle: $(POWER_IDLE_SOURCES)
	@mkdir -p $(POWER_DIR)
	$(call power_simulate,$(POWER_DIR)/idle,$(POWER_QUIET_EDGES)) 2>&1 | tee $(POWER_DIR)/idle.md
	$(PYTHON) scripts/power_idle.py power --run $(POWER_RUN) --config $(POWER_CONFIG) --work $(POWER_DIR)/idle \
	    --openroad '$(OPENROAD) -exit -no_init -no_splash -threads 4' 2>&1 | tee -a $(POWER_DIR)/idle.md
	tail -n 1 $(POWER_DIR)/idle.md | grep -q '^power_idle: passed'

# A quiet window laid over the end of step 2, with its last beats, must fail on its port
# activity, and the power step must fail on a work folder without a dump.
power_idle_bad: $(POWER_IDLE_SOURCES)
	@mkdir -p $(POWER_DIR)/idle_bad/empty
	! $(call power_simulate,$(POWER_DIR)/idle_bad/busy,30200 30400) > $(POWER_DIR)/idle_bad/busy.log 2>&1
	grep -E '^power_idle: FAIL the quiet window has [0-9]+ of [0-9]+ edges with a transfer, strobe or busy$$' \
	    $(POWER_DIR)/idle_bad/busy.log
	! $(PYTHON) scripts/power_idle.py power --run $(POWER_RUN) --config $(POWER_CONFIG) \
	    --work $(POWER_DIR)/idle_bad/empty --openroad '$(OPENROAD) -exit -no_init -no_splash -threads 4' \
	    > $(POWER_DIR)/idle_bad/empty.log 2>&1
	grep -E '^power_idle: FAIL missing file .*windows.json$$' $(POWER_DIR)/idle_bad/empty.log
