# Worst timing paths of the signed-off layout, by group

# One folder for each speed grade
PATHS_DIR := $(BUILD)/paths$(GRADE_SUFFIX)
PATHS_DEF ?= $(FINAL_DEF)
PATHS_SIGNOFF ?= $(BUILD)/signoff/lsv
# The sign-off's timer, which gives its slacks to the picosecond on the same inputs; the
# router's timer treats joined inputs and output ports differently (runs/paths.rst)
PATHS_TOOL ?= $(OPENROAD) -exit -no_init -no_splash -threads 4

# Sessions as corner_mode, in order. The functional session of each corner comes first,
# since the later modes are compared with it.
PATHS_SESSIONS := slow_func slow_bist fast_func fast_bist fast_shift

.PHONY: worst_paths worst_paths_bad

# $(call paths_run,CORNER,MODE,FOLDER,DEF[,REFERENCE]): one session, its log in FOLDER
paths_run = PATHS_DEF=$(4) PATHS_SIGNOFF=$(PATHS_SIGNOFF) PATHS_CORNER=$(1) PATHS_MODE=$(2) \
    PATHS_GRADE_SUFFIX=$(GRADE_SUFFIX) \
    PATHS_OUT=$(3) PATHS_REFERENCE=$(5) \
    $(PATHS_TOOL) scripts/worst_paths.tcl > $(3)/$(1)_$(2).log 2>&1

# The layout and the parasitics are read as the last whole sign-off left them. Neither is
# a prerequisite, because a layout built anew would no longer match those parasitics.
worst_paths: scripts/worst_paths.tcl
	@mkdir -p $(PATHS_DIR)
	@failed=0; \
	for session in $(PATHS_SESSIONS); do \
	    corner=$${session%_*}; mode=$${session#*_}; \
	    reference=; \
	    if [ $$mode != func ]; then reference=$(PATHS_DIR)/$${corner}_func.tsv; fi; \
	    start=$$(date +%s); \
	    $(call paths_run,$${corner},$${mode},$(PATHS_DIR),$(PATHS_DEF),$$reference) || failed=1; \
	    grep -E '^FAIL' $(PATHS_DIR)/$$session.log; \
	    tail -n 1 $(PATHS_DIR)/$$session.log | grep -q '^worst_paths: passed' || failed=1; \
	    printf '%-11s %4d s\n' $$session $$(( $$(date +%s) - start )); \
	done; \
	test $$failed -eq 0
	{ printf 'Made on the final DEF with sha256 %s, the layout that the last whole sign-off read.\n\n' \
	    $$(sha256sum < $(PATHS_DEF) | cut -c1-12); \
	  cat $(foreach session,$(PATHS_SESSIONS),$(PATHS_DIR)/$(session).rst); } > $(PATHS_DIR)/excerpts.rst

# A copy of the layout whose coefficient capture registers carry another name must fail,
# since the coefficient read group then matches nothing.
worst_paths_bad: scripts/worst_paths.tcl
	@mkdir -p $(PATHS_DIR)/renamed
	sed 's/u_lane\.coefficient\\\[/u_lane.capture_copy\\[/g' $(PATHS_DEF) > $(PATHS_DIR)/renamed/final.def
	! cmp -s $(PATHS_DEF) $(PATHS_DIR)/renamed/final.def
	! $(call paths_run,slow,func,$(PATHS_DIR)/renamed,$(PATHS_DIR)/renamed/final.def)
	grep '^FAIL group coefficient_read: pins lane\*\.u_lane\.coefficient\*/D match nothing' $(PATHS_DIR)/renamed/slow_func.log
	grep '^FAIL section coefficient_read is missing' $(PATHS_DIR)/renamed/slow_func.log
