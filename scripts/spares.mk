# Spare-cell clusters of the routed and the placed layout

SPARES_DIR := $(BUILD)/checks/spares
CHECK_DEF ?= $(FLOW_DIR)/final.def

# A metal-only ECO names its routed DEF and its list of used spares here
ECO_DEF ?=
ECO_SPARES ?= eco/spares_used.csv

.PHONY: check_spares check_spares_placed check_spares_bad check_spares_eco check_spares_eco_bad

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
# With ECO_DEF set, the fourth copy (check_spares_eco_bad) runs first.
check_spares_bad: $(PLACED_DEF) scripts/check_spares.py $(FLOW_SETTINGS) $(if $(ECO_DEF),check_spares_eco_bad)
	@mkdir -p $(SPARES_DIR)/bad
	sed '0,/ ( spare_c[0-9]*_nand2_0 B )/s///' $(PLACED_DEF) > $(SPARES_DIR)/bad/open_input.def
	! cmp -s $(PLACED_DEF) $(SPARES_DIR)/bad/open_input.def
	! $(call spares_run,$(SPARES_DIR)/bad/open_input.def,$(SPARES_DIR)/bad/open_input.log)
	grep '^FAIL tie inputs: .*_nand2_0 B is open' $(SPARES_DIR)/bad/open_input.log
	awk 'FNR == 1 { nets = 0 } NR == FNR { if (/^NETS /) nets = 1; \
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

# The ECO'd layout, with the used spares held to their list
check_spares_eco: $(ECO_DEF) $(ECO_SPARES) scripts/check_spares.py $(FLOW_SETTINGS)
	@test -n "$(ECO_DEF)" || { echo "check_spares_eco: ECO_DEF names no ECO'd DEF"; exit 1; }
	@mkdir -p $(SPARES_DIR)
	@$(call spares_run,$(ECO_DEF) --used $(ECO_SPARES),$(SPARES_DIR)/eco.log); \
	status=$$?; cat $(SPARES_DIR)/eco.log; exit $$status

# A fourth broken copy, of the ECO'd layout, must fail: one input of the first
# used spare put back on the low tie net of its cluster. The list is changed to
# match, so that only the tie rule can catch it. The first pin not named Y or QN
# is taken as an input, which holds for every master of spare_mix.
check_spares_eco_bad: $(ECO_DEF) $(ECO_SPARES) scripts/check_spares.py $(FLOW_SETTINGS)
	@test -n "$(ECO_DEF)" || { echo "check_spares_eco_bad: ECO_DEF names no ECO'd DEF"; exit 1; }
	@mkdir -p $(SPARES_DIR)/bad
	set -- $$(awk -F, '/^[ \t]*#/ || !NF { next } !header { header = 1; next } { \
	        count = split($$4, pins, ";"); \
	        for (i = 1; i <= count; i++) { split(pins[i], pair, "="); \
	            if (pair[1] != "Y" && pair[1] != "QN") { print $$1, pair[1], "spare_" $$3 "_lo"; exit } } }' \
	    $(ECO_SPARES)); \
	test $$# -eq 3 || { echo "no input of a used spare in $(ECO_SPARES)"; exit 1; }; \
	echo "putting $$1 $$2 back on $$3"; \
	awk -v spare="$$1" -v pin="$$2" -v tie="$$3" \
	    '/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	    nets { gsub("\\( " spare " " pin " \\)", "") } \
	    nets && $$1 == "-" && $$2 == tie { sub(" " tie " ", " " tie " ( " spare " " pin " ) ") } \
	    { print }' $(ECO_DEF) > $(SPARES_DIR)/bad/eco_tied_input.def && \
	awk -F, -v OFS=, -v spare="$$1" -v pin="$$2" -v tie="$$3" \
	    '$$1 == spare { $$4 = ";" $$4; sub(";" pin "=[^;]*", ";" pin "=" tie, $$4); $$4 = substr($$4, 2) } { print }' \
	    $(ECO_SPARES) > $(SPARES_DIR)/bad/eco_tied_input.csv
	! cmp -s $(ECO_DEF) $(SPARES_DIR)/bad/eco_tied_input.def
	! cmp -s $(ECO_SPARES) $(SPARES_DIR)/bad/eco_tied_input.csv
	! $(call spares_run,$(SPARES_DIR)/bad/eco_tied_input.def --used $(SPARES_DIR)/bad/eco_tied_input.csv,$(SPARES_DIR)/bad/eco_tied_input.log)
	grep '^FAIL used spares: .* on tie net spare_c[0-9]*_lo' $(SPARES_DIR)/bad/eco_tied_input.log

# Picture of the clusters and of each row site's reach to its farthest spare type
SPARE_MAP_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
.PHONY: spare_map
spare_map: $(PLACED_DEF) scripts/spare_map.py
	@mkdir -p $(SPARES_DIR)
	$(PYTHON) scripts/spare_map.py $(PLACED_DEF) --lef $(SPARE_MAP_LEFS) --out $(SPARES_DIR)/spares.png
