# Hand-off views of the final layout, and their checks

VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work

# Grade suffixes
# The 1.1 GHz grade's files carry no suffix. At 1.2 GHz the project's SDC ends in
# -1g2 and a view in _1g2. view_grade_suffixes sets both in a recipe's loop over grade.
view_sdc_suffix = $(if $(filter 1g1,$(1)),,-$(1))
view_suffix = $(if $(filter 1g1,$(1)),,_$(1))
view_grade_suffixes = case $$grade in 1g1) sdc_suffix=; view_suffix=;; *) sdc_suffix=-$$grade; view_suffix=_$$grade;; esac

# Modes without a grade
# Scan capture depends on no grade and has one project SDC for both, capture.sdc.
# view_project_sdc gives a mode's project SDC at a grade. view_mode_grade sets, in a
# recipe's loop over grade and mode, that file's suffix (project_suffix) and the
# mode's grade (mode_grade, empty for a mode without one).
VIEW_ONE_SDC_MODES := capture
view_project_sdc = constraints/$(1)$(if $(filter $(1),$(VIEW_ONE_SDC_MODES)),,$(call view_sdc_suffix,$(2))).sdc
view_mode_grade = case " $(VIEW_ONE_SDC_MODES) " in *" $$mode "*) project_suffix=; mode_grade=;; \
    *) project_suffix=$$sdc_suffix; mode_grade=$$grade;; esac

VIEW_MODES := func bist capture
VIEW_CORNERS := slow fast
VIEW_SDC_MODES := func bist shift capture
VIEW_GRADES := 1g1 1g2
VIEW_CONSTRAINTS := $(sort $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_SDC_MODES),$(call view_project_sdc,$(mode),$(grade))))) \
    constraints/common.sdc constraints/grade.tcl
VIEW_OPENROAD := $(OPENROAD) -exit -no_init -no_splash -threads 4

VIEW_GDS := $(VIEWS_DIR)/lsv.gds
VIEW_LEF := $(VIEWS_DIR)/lsv.lef
VIEW_NETLIST := $(VIEWS_DIR)/lsv.v
VIEW_PHYSICAL_NETLIST := $(VIEWS_DIR)/lsv_physical.v
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/lsv_$(corner).spef)
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/lsv_$(mode)_$(corner).lib))
VIEW_SDCS := $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_SDC_MODES),$(VIEWS_DIR)/lsv_$(mode)$(call view_suffix,$(grade)).sdc))
VIEW_STAGES := $(foreach name,gds layout parasitics models constraints,$(VIEWS_WORK)/view_$(name).stamp)

.PHONY: views
views: $(VIEW_STAGES)

# $(call view_run,TOOL,SCRIPT,LOG): one session, its log kept and its tail shown on failure
view_run = $(1) $(2) > $(3) 2>&1 || { tail -20 $(3); false; }

# GDS as sign-off reads it
$(VIEWS_WORK)/view_gds.stamp: $(FINAL_GDS) FORCE
	$(call stage,cp $(FINAL_GDS) $(VIEW_GDS),$(VIEW_GDS))

# LEF abstract and the two netlists; the abstract's M9 obstruction is then
# opened over the supply pins
$(VIEWS_WORK)/view_layout.stamp: views/layout.tcl views/lef_openings.py $(ROUTE_SETTINGS) $(FINAL_DEF) FORCE
	$(call stage,VIEW_DEF=$(FINAL_DEF) VIEW_DIR=$(VIEWS_DIR) \
	    $(call view_run,$(PNR),views/layout.tcl,$(VIEWS_WORK)/layout.log) && \
	    $(PYTHON) views/lef_openings.py $(VIEW_LEF) >> $(VIEWS_WORK)/layout.log,$(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PHYSICAL_NETLIST))

# Parasitics at both corners
$(VIEWS_WORK)/view_parasitics.stamp: views/parasitics.tcl $(ROUTE_SETTINGS) $(FINAL_DEF) FORCE
	$(call stage,VIEW_DEF=$(FINAL_DEF) VIEW_DIR=$(VIEWS_DIR) \
	    $(call view_run,$(VIEW_OPENROAD),views/parasitics.tcl,$(VIEWS_WORK)/parasitics.log),$(VIEW_SPEFS))

# Timing models, one session for each mode and corner, from run-time copies of
# the constraints without set_driving_cell
VIEW_MODEL_SDC := $(VIEWS_WORK)/model_sdc
$(VIEWS_WORK)/view_models.stamp: views/timing_model.tcl $(VIEW_HOOKS) $(ROUTE_SETTINGS) $(VIEW_CONSTRAINTS) $(FINAL_DEF) \
    $(VIEWS_WORK)/view_parasitics.stamp FORCE
	$(call stage,mkdir -p $(VIEW_MODEL_SDC) && \
	    for file in $(VIEW_CONSTRAINTS); do sed '/^set_driving_cell/d' $$file > $(VIEW_MODEL_SDC)/$$(basename $$file); done && \
	    for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	        VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_DEF=$(FINAL_DEF) VIEW_SPEF=$(VIEWS_DIR)/lsv_$$corner.spef \
	        VIEW_SDC=$(VIEW_MODEL_SDC)/$$mode.sdc VIEW_LIB=$(VIEWS_DIR)/lsv_$${mode}_$$corner.lib \
	        $(call view_run,$(PNR),views/timing_model.tcl,$(VIEWS_WORK)/model_$${mode}_$$corner.log) || exit 1; \
	    done; done,$(VIEW_LIBS))

# Constraints of every mode at both grades for chip integration, with the port budgets' reference
# register chosen as the sign-off's timer chooses it at the slow corner
$(VIEWS_WORK)/view_constraints.stamp: views/constraints.tcl $(ROUTE_SETTINGS) $(VIEW_CONSTRAINTS) $(FINAL_DEF) \
    $(VIEWS_WORK)/view_parasitics.stamp FORCE
	$(call stage,for grade in $(VIEW_GRADES); do $(view_grade_suffixes); for mode in $(VIEW_SDC_MODES); do $(view_mode_grade); \
	    VIEW_MODE=$$mode VIEW_GRADE=$$grade VIEW_PROJECT_SDC=constraints/$$mode$$project_suffix.sdc VIEW_DEF=$(FINAL_DEF) \
	    VIEW_SPEF=$(VIEWS_DIR)/lsv_slow.spef VIEW_SDC=$(VIEWS_DIR)/lsv_$$mode$$view_suffix.sdc \
	    $(call view_run,$(VIEW_OPENROAD),views/constraints.tcl,$(VIEWS_WORK)/constraints_$$mode$$view_suffix.log) || exit 1; \
	done; done,$(VIEW_SDCS))

# Checks of the views
# Each check prints a PASS or FAIL line an item and fails on any FAIL. Each
# also has a bad input, on which it must fail with the line that the target
# looks for.
VIEWS_CHECKS := $(VIEWS_DIR)/checks
VIEW_CHECKS := check_view_gds check_view_lef check_view_netlist check_view_spef check_view_liberty check_view_sdc
VIEW_CHECK_SCRIPTS := views/checks.py views/reports.py
.PHONY: check_views check_views_bad $(VIEW_CHECKS) $(addsuffix _bad,$(VIEW_CHECKS))

# Every check runs, also after one has failed
check_views check_views_bad:
	@failed=0; \
	for check in $(if $(filter %_bad,$@),$(addsuffix _bad,$(VIEW_CHECKS)),$(VIEW_CHECKS)); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check || { echo "$$check: FAIL"; failed=1; }; \
	done; \
	test $$failed -eq 0

# $(call view_check,SCRIPT AND ARGUMENTS,LOG): a check, its output shown and kept
view_check = $(PYTHON) $(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status

# $(call view_flat,NETLIST,SPEF,CORNER,SDC,STEM,PORTS): a flat timing session for a
# check, its report in STEM.rpt and its log in STEM.log
view_flat = VIEW_NETLIST=$(1) VIEW_SPEF=$(2) VIEW_CORNER=$(3) VIEW_SDC=$(4) VIEW_REPORT=$(5).rpt \
    VIEW_PORTS=$(6) $(VIEW_OPENROAD) views/flat_timing.tcl > $(5).log 2>&1

# GDS
check_view_gds: $(VIEWS_WORK)/view_gds.stamp views/check_gds.py $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $(VIEWS_CHECKS)
	@$(call view_check,views/check_gds.py $(VIEW_GDS) --final $(FINAL_GDS) --def $(FINAL_DEF),$(VIEWS_CHECKS)/gds.log)

# A copy cut off after its first megabyte
check_view_gds_bad: $(VIEWS_WORK)/view_gds.stamp views/check_gds.py $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $(VIEWS_CHECKS)/bad
	head -c 1000000 $(VIEW_GDS) > $(VIEWS_CHECKS)/bad/cut.gds
	! $(PYTHON) views/check_gds.py $(VIEWS_CHECKS)/bad/cut.gds --final $(FINAL_GDS) --def $(FINAL_DEF) \
	    > $(VIEWS_CHECKS)/bad/cut_gds.log 2>&1
	grep '^FAIL .*cut.gds: Unexpected end-of-file' $(VIEWS_CHECKS)/bad/cut_gds.log

# LEF abstract
check_view_lef: $(VIEWS_WORK)/view_layout.stamp views/check_lef.py $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $(VIEWS_CHECKS)
	@$(call view_check,views/check_lef.py $(VIEW_LEF) --def $(FINAL_DEF) --rtl rtl/lsv.sv \
	    --settings $(FLOW_SETTINGS),$(VIEWS_CHECKS)/lef.log)

# A copy with the pin s_axis_tdata[0] moved from the west edge to the east edge,
# and one whose M9 obstruction covers the whole die, supply pins too
check_view_lef_bad: $(VIEWS_WORK)/view_layout.stamp views/check_lef.py $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $(VIEWS_CHECKS)/bad
	awk '$$1 == "SIZE" { width = $$2 } \
	    $$1 == "PIN" && $$2 == "s_axis_tdata[0]" { inside = 1 } \
	    inside && $$1 == "RECT" { depth = $$4 - $$2; $$2 = width - depth; $$4 = width } \
	    $$1 == "END" && $$2 == "s_axis_tdata[0]" { inside = 0 } { print }' $(VIEW_LEF) > $(VIEWS_CHECKS)/bad/moved_pin.lef
	! cmp -s $(VIEW_LEF) $(VIEWS_CHECKS)/bad/moved_pin.lef
	! $(PYTHON) views/check_lef.py $(VIEWS_CHECKS)/bad/moved_pin.lef --def $(FINAL_DEF) --rtl rtl/lsv.sv \
	    --settings $(FLOW_SETTINGS) > $(VIEWS_CHECKS)/bad/moved_pin.log 2>&1
	grep '^FAIL pin s_axis_tdata\[0\]: on the east edge, planned west' $(VIEWS_CHECKS)/bad/moved_pin.log
	awk '$$1 == "OBS" { inside = 1 } inside && $$1 == "LAYER" { layer = $$2 } \
	    inside && layer == "M9" && $$1 == "RECT" { if (!done) print "     RECT  0 0 " width " " height " ;"; done = 1; next } \
	    $$1 == "SIZE" { width = $$2; height = $$4 } { print }' $(VIEW_LEF) > $(VIEWS_CHECKS)/bad/closed_supply.lef
	! cmp -s $(VIEW_LEF) $(VIEWS_CHECKS)/bad/closed_supply.lef
	! $(PYTHON) views/check_lef.py $(VIEWS_CHECKS)/bad/closed_supply.lef --def $(FINAL_DEF) --rtl rtl/lsv.sv \
	    --settings $(FLOW_SETTINGS) > $(VIEWS_CHECKS)/bad/closed_supply.log 2>&1
	grep '^FAIL obstruction on M9 .* overlaps supply pin VDD' $(VIEWS_CHECKS)/bad/closed_supply.log

# Netlists
check_view_netlist: $(VIEWS_WORK)/view_layout.stamp $(FINAL_NETLIST) views/check_netlist.py $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $(VIEWS_CHECKS)
	@$(call view_check,views/check_netlist.py $(VIEW_NETLIST) $(VIEW_PHYSICAL_NETLIST) \
	    --final $(FINAL_NETLIST) --def $(FINAL_DEF),$(VIEWS_CHECKS)/netlist.log)

# A copy with one BUFx2 turned into a BUFx3
check_view_netlist_bad: $(VIEWS_WORK)/view_layout.stamp $(FINAL_NETLIST) views/check_netlist.py $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $(VIEWS_CHECKS)/bad
	sed '0,/^ BUFx2_ASAP7_75t_R /s// BUFx3_ASAP7_75t_R /' $(VIEW_NETLIST) > $(VIEWS_CHECKS)/bad/resized.v
	! cmp -s $(VIEW_NETLIST) $(VIEWS_CHECKS)/bad/resized.v
	! $(PYTHON) views/check_netlist.py $(VIEWS_CHECKS)/bad/resized.v $(VIEW_PHYSICAL_NETLIST) \
	    --final $(FINAL_NETLIST) --def $(FINAL_DEF) > $(VIEWS_CHECKS)/bad/resized.log 2>&1
	grep '^FAIL .*resized.v: .* counted as the final netlist: 2 masters differ (BUFx2_ASAP7_75t_R, BUFx3_ASAP7_75t_R)' \
	    $(VIEWS_CHECKS)/bad/resized.log

# Parasitics
check_view_spef: $(VIEWS_WORK)/view_parasitics.stamp $(VIEWS_WORK)/view_layout.stamp views/check_spef.py \
    $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $(VIEWS_CHECKS)
	@$(call view_check,views/check_spef.py $(VIEW_SPEFS) --netlist $(VIEW_NETLIST),$(VIEWS_CHECKS)/spef.log)

# A copy of the slow file without its first net
check_view_spef_bad: $(VIEWS_WORK)/view_parasitics.stamp $(VIEWS_WORK)/view_layout.stamp views/check_spef.py \
    $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $(VIEWS_CHECKS)/bad
	awk '/^\*D_NET/ && !dropped { skip = 1 } skip && /^\*END/ { skip = 0; dropped = 1; next } !skip' \
	    $(VIEWS_DIR)/lsv_slow.spef > $(VIEWS_CHECKS)/bad/missing_net.spef
	! cmp -s $(VIEWS_DIR)/lsv_slow.spef $(VIEWS_CHECKS)/bad/missing_net.spef
	! $(PYTHON) views/check_spef.py $(VIEWS_CHECKS)/bad/missing_net.spef --netlist $(VIEW_NETLIST) \
	    > $(VIEWS_CHECKS)/bad/missing_net.log 2>&1
	rm $(VIEWS_CHECKS)/bad/missing_net.spef
	grep '^FAIL .*missing_net.spef: [0-9]* nets, .*, 1 missing' $(VIEWS_CHECKS)/bad/missing_net.log

# Timing models against the flat timing of the same mode, corner, parasitics and
# constraints. One set of models serves both grades, so each model is compared with
# the flat timing under either grade's constraints. Scan capture has the same
# constraints at both grades and is compared once, with no grade in its name.
check_view_liberty: $(VIEWS_WORK)/view_models.stamp $(VIEWS_WORK)/view_layout.stamp views/flat_timing.tcl \
    views/check_liberty.py $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $(VIEWS_CHECKS)
	@failed=0; \
	for grade in $(VIEW_GRADES); do $(view_grade_suffixes); \
	for mode in $(VIEW_MODES); do $(view_mode_grade); \
	    test -n "$$mode_grade" -o $$grade = $(firstword $(VIEW_GRADES)) || continue; \
	for corner in $(VIEW_CORNERS); do \
	    stem=$(VIEWS_CHECKS)/flat_$${mode}_$$corner$$view_suffix; \
	    sdc=$(VIEW_MODEL_SDC)/$$mode$$project_suffix.sdc; \
	    $(call view_flat,$(VIEW_NETLIST),$(VIEWS_DIR)/lsv_$$corner.spef,$$corner,$$sdc,$$stem,1) || failed=1; \
	    $(PYTHON) views/check_liberty.py $(VIEWS_DIR)/lsv_$${mode}_$$corner.lib $$stem.rpt \
	        --sdc $$sdc --name "$$mode $$corner$${mode_grade:+ $$grade}" | tee $$stem.check || failed=1; \
	done; done; done; \
	test $$failed -eq 0

# The functional model at the slow corner with bist_start's setup arc and
# bist_mode's hold arc 20 ps later, against the flat timing at each grade, and the
# capture model at the slow corner with rst_n's setup arc 20 ps later. The capture
# line takes any difference from +15 to +25 ps, the shift on top of an arc that passes.
check_view_liberty_bad: $(VIEWS_WORK)/view_models.stamp $(VIEWS_WORK)/view_layout.stamp views/flat_timing.tcl \
    views/check_liberty.py views/shift_arc.py $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $(VIEWS_CHECKS)/bad
	$(PYTHON) views/shift_arc.py $(VIEWS_DIR)/lsv_func_slow.lib $(VIEWS_CHECKS)/bad/shifted_start.lib \
	    --pin bist_start --timing-type setup_rising --shift 20
	$(PYTHON) views/shift_arc.py $(VIEWS_CHECKS)/bad/shifted_start.lib $(VIEWS_CHECKS)/bad/shifted_arc.lib \
	    --pin bist_mode --timing-type hold_rising --shift 20
	! cmp -s $(VIEWS_DIR)/lsv_func_slow.lib $(VIEWS_CHECKS)/bad/shifted_start.lib
	! cmp -s $(VIEWS_CHECKS)/bad/shifted_start.lib $(VIEWS_CHECKS)/bad/shifted_arc.lib
	$(PYTHON) views/shift_arc.py $(VIEWS_DIR)/lsv_capture_slow.lib $(VIEWS_CHECKS)/bad/shifted_reset.lib \
	    --pin rst_n --timing-type setup_rising --shift 20
	! cmp -s $(VIEWS_DIR)/lsv_capture_slow.lib $(VIEWS_CHECKS)/bad/shifted_reset.lib
	failed=0; \
	for grade in $(VIEW_GRADES); do $(view_grade_suffixes); \
	    stem=$(VIEWS_CHECKS)/bad/flat_func_slow$$view_suffix; \
	    sdc=$(VIEW_MODEL_SDC)/func$$sdc_suffix.sdc; \
	    log=$(VIEWS_CHECKS)/bad/shifted_arc$$view_suffix.log; \
	    $(call view_flat,$(VIEW_NETLIST),$(VIEWS_DIR)/lsv_slow.spef,slow,$$sdc,$$stem,1) || failed=1; \
	    ! $(PYTHON) views/check_liberty.py $(VIEWS_CHECKS)/bad/shifted_arc.lib $$stem.rpt --sdc $$sdc \
	        --name "func slow $$grade" > $$log 2>&1 || failed=1; \
	    grep "^FAIL func slow $$grade bist_start setup bist_start: .* difference +20\." $$log || failed=1; \
	    grep "^FAIL func slow $$grade bist_mode hold bist_mode: .* difference +20\." $$log || failed=1; \
	done; \
	stem=$(VIEWS_CHECKS)/bad/flat_capture_slow; \
	sdc=$(VIEW_MODEL_SDC)/capture.sdc; \
	log=$(VIEWS_CHECKS)/bad/shifted_reset.log; \
	$(call view_flat,$(VIEW_NETLIST),$(VIEWS_DIR)/lsv_slow.spef,slow,$$sdc,$$stem,1) || failed=1; \
	! $(PYTHON) views/check_liberty.py $(VIEWS_CHECKS)/bad/shifted_reset.lib $$stem.rpt --sdc $$sdc \
	    --name "capture slow" > $$log 2>&1 || failed=1; \
	grep -E "^FAIL capture slow reset setup rst_n: .* difference \+(1[5-9]|2[0-5])\.[0-9] ps" $$log || failed=1; \
	test $$failed -eq 0

# Constraints, each read alone and against the project's own of the same grade at
# the slow corner
check_view_sdc: $(VIEWS_WORK)/view_constraints.stamp $(VIEWS_WORK)/view_layout.stamp views/flat_timing.tcl \
    views/check_sdc.py $(VIEW_CONSTRAINTS) $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $(VIEWS_CHECKS)
	@failed=0; \
	for grade in $(VIEW_GRADES); do $(view_grade_suffixes); for mode in $(VIEW_SDC_MODES); do $(view_mode_grade); \
	    name=$$mode$$view_suffix; \
	    $(call view_flat,$(VIEW_NETLIST),$(VIEWS_DIR)/lsv_slow.spef,slow,$(VIEWS_DIR)/lsv_$$name.sdc,$(VIEWS_CHECKS)/sdc_$$name,0) \
	        || failed=1; \
	    $(call view_flat,$(VIEW_NETLIST),$(VIEWS_DIR)/lsv_slow.spef,slow,constraints/$$mode$$project_suffix.sdc,$(VIEWS_CHECKS)/project_$$name,0) \
	        || failed=1; \
	    $(PYTHON) views/check_sdc.py $(VIEWS_DIR)/lsv_$$name.sdc --written $(VIEWS_CHECKS)/sdc_$$name.rpt \
	        --project $(VIEWS_CHECKS)/project_$$name.rpt --mode "$$mode $$grade" | tee $(VIEWS_CHECKS)/sdc_$$name.check \
	        || failed=1; \
	done; done; \
	test $$failed -eq 0

# A copy of each grade's functional constraints with the period typed 10 ps short
# (899 for 909 ps, 823 for 833 ps) and one port misspelled
check_view_sdc_bad: $(VIEWS_WORK)/view_constraints.stamp $(VIEWS_WORK)/view_layout.stamp views/flat_timing.tcl \
    views/check_sdc.py $(VIEW_CONSTRAINTS) $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $(VIEWS_CHECKS)/bad
	sed -e 's/-period 909 /-period 899 /' -e '0,/s_axis_tvalid/s//s_axis_valid/' $(VIEWS_DIR)/lsv_func.sdc \
	    > $(VIEWS_CHECKS)/bad/typed.sdc
	sed -e 's/-period 833 /-period 823 /' -e '0,/s_axis_tvalid/s//s_axis_valid/' $(VIEWS_DIR)/lsv_func_1g2.sdc \
	    > $(VIEWS_CHECKS)/bad/typed_1g2.sdc
	grep -q -- '-period 899 ' $(VIEWS_CHECKS)/bad/typed.sdc
	grep -q -- '-period 823 ' $(VIEWS_CHECKS)/bad/typed_1g2.sdc
	failed=0; \
	for grade in $(VIEW_GRADES); do $(view_grade_suffixes); \
	    bad=$(VIEWS_CHECKS)/bad/typed$$view_suffix; \
	    project=$(VIEWS_CHECKS)/bad/project_func$$view_suffix; \
	    $(call view_flat,$(VIEW_NETLIST),$(VIEWS_DIR)/lsv_slow.spef,slow,$$bad.sdc,$$bad,0) || failed=1; \
	    $(call view_flat,$(VIEW_NETLIST),$(VIEWS_DIR)/lsv_slow.spef,slow,constraints/func$$sdc_suffix.sdc,$$project,0) \
	        || failed=1; \
	    ! $(PYTHON) views/check_sdc.py $$bad.sdc --written $$bad.rpt --project $$project.rpt --mode "func $$grade" \
	        > $$bad.log 2>&1 || failed=1; \
	    grep "^FAIL func $$grade: read alone with no message, not: .*s_axis_valid.* not found" $$bad.log || failed=1; \
	    grep "^FAIL func $$grade worst setup slack" $$bad.log || failed=1; \
	done; \
	test $$failed -eq 0
