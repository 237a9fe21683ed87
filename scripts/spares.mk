# Spare-cell clusters of the routed and the placed layout

SPARES_DIR := $(BUILD)/checks/spares
CHECK_DEF ?= $(FLOW_DIR)/final.def

.PHONY: check_spares check_spares_placed check_spares_bad

# $(call spares_run,DEF,LOG)
spares_run = $(PYTHON) scripts/check_spares.py $(1) $(FLOW_SETTINGS) > $(2) 2>&1

check_spares: $(CHECK_DEF) scripts/check_spares.py $(FLOW_SETTINGS)
	@mkdir -p $(SPARES_DIR)
	@$(call spares_run,$(CHECK_DEF),$(SPARES_DIR)/routed.log); \
	status=$$?; cat $(SPARES_DIR)/routed.log; exit $$status

check_spares_placed: $(PLACED_DEF) scripts/check_spares.py $(FLOW_SETTINGS)
	@mkdir -p $(SPARES_DIR)
	@$(call spares_run,$(PLACED_DEF),$(SPARES_DIR)/placed.log); \
	status=$$?; cat $(SPARES_DIR)/placed.log; exit $$status

# Three broken copies of the placed layout must fail: the first NAND2 spare's
# B input taken off its tie net and left open, the same input moved onto the
# first net of a port, and the cluster nearest the lower left corner removed
# with its pins. A corner cluster is taken because the sites it serves lie
# farther from every other cluster than those of a cluster inside the grid.
check_spares_bad: $(PLACED_DEF) scripts/check_spares.py $(FLOW_SETTINGS)
	@mkdir -p $(SPARES_DIR)/bad
	sed '0,/ ( spare_c[0-9]*_nand2_0 B )/s///' $(PLACED_DEF) > $(SPARES_DIR)/bad/open_input.def
	! cmp -s $(PLACED_DEF) $(SPARES_DIR)/bad/open_input.def
	! $(call spares_run,$(SPARES_DIR)/bad/open_input.def,$(SPARES_DIR)/bad/open_input.log)
	grep '^FAIL tie inputs: .*_nand2_0 B is open' $(SPARES_DIR)/bad/open_input.log
	awk 'NR == FNR { if (/^NETS /) nets = 1; \
	        if (nets && pin == "" && match($$0, /\( spare_c[0-9]+_nand2_0 B \)/)) pin = substr($$0, RSTART, RLENGTH); \
	        next } \
	    /^NETS / { nets = 1 } \
	    nets && pin != "" && !cut && (at = index($$0, " " pin)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin) + 1); cut = 1 } \
	    nets && pin != "" && !moved && $$1 == "-" && /\( PIN / && !/USE (POWER|GROUND)/ { sub(/\( PIN [^ ]+ \)/, "& " pin); moved = 1 } \
	    { print }' $(PLACED_DEF) $(PLACED_DEF) > $(SPARES_DIR)/bad/functional_input.def
	! cmp -s $(PLACED_DEF) $(SPARES_DIR)/bad/functional_input.def
	! $(call spares_run,$(SPARES_DIR)/bad/functional_input.def,$(SPARES_DIR)/bad/functional_input.log)
	grep '^FAIL tie inputs: .*_nand2_0 B on [^,]*, not a tie net of spare_c[0-9]* ([0-9]* other pins, such as PIN ' \
	    $(SPARES_DIR)/bad/functional_input.log
	cluster=$$(awk '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { exit } \
	        inside && $$1 == "-" && $$2 ~ /^spare_c[0-9]+_/ && match($$0, /\( -?[0-9]+ -?[0-9]+ \)/) { \
	            split(substr($$0, RSTART + 2, RLENGTH - 4), place, " "); \
	            if (best == "" || place[1] + place[2] < least) { least = place[1] + place[2]; best = $$2 } } \
	        END { match(best, /^spare_c[0-9]+_/); print substr(best, RSTART, RLENGTH) }' $(PLACED_DEF)); \
	test -n "$$cluster"; \
	echo "removing $$cluster*"; \
	awk -v cluster="$$cluster" 'NR == FNR { if (/^COMPONENTS /) inside = 1; if (/^END COMPONENTS/) inside = 0; \
	        if (inside && $$1 == "-" && index($$2, cluster) == 1) removed++; next } \
	    /^COMPONENTS / { inside = 1; $$2 -= removed } /^END COMPONENTS/ { inside = 0 } \
	    inside && $$1 == "-" && index($$2, cluster) == 1 { next } \
	    { gsub("\\( " cluster "[^ ]+ [^ ]+ \\)", ""); print }' \
	    $(PLACED_DEF) $(PLACED_DEF) > $(SPARES_DIR)/bad/no_cluster.def
	! cmp -s $(PLACED_DEF) $(SPARES_DIR)/bad/no_cluster.def
	! $(call spares_run,$(SPARES_DIR)/bad/no_cluster.def,$(SPARES_DIR)/bad/no_cluster.log)
	grep '^FAIL coverage: .* sites out of reach by type' $(SPARES_DIR)/bad/no_cluster.log

# Picture of the clusters and of each row site's reach to its farthest spare type
SPARE_MAP_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
.PHONY: spare_map
spare_map: $(PLACED_DEF) scripts/spare_map.py
	@mkdir -p $(SPARES_DIR)
	$(PYTHON) scripts/spare_map.py $(PLACED_DEF) --lef $(SPARE_MAP_LEFS) --out $(SPARES_DIR)/spares.png
