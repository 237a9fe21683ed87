# Clock nets against their non-default routing rule on the final DEF

CLOCK_RULE_DIR := $(BUILD)/clock_rule
CLOCK_RULE_SETTINGS := flow/route_settings.tcl
CLOCK_RULE_NAME := $(shell sed -n 's/^set clock_ndr_name  *//p' $(CLOCK_RULE_SETTINGS))
CLOCK_RULE_INPUTS := $(FINAL_DEF) scripts/check_clock_rule.py $(CLOCK_RULE_SETTINGS)

.PHONY: check_clock_rule check_clock_rule_bad

# $(call clock_rule_run,DEF,NAME): output in NAME.log, every FAIL line in NAME.txt
clock_rule_run = $(PYTHON) scripts/check_clock_rule.py $(1) --tech-lef $(firstword $(GDS_LEFS)) \
    --lef $(wordlist 2,$(words $(GDS_LEFS)),$(GDS_LEFS)) --settings $(CLOCK_RULE_SETTINGS) \
    --clock-port clk --report $(2).txt > $(2).log 2>&1

check_clock_rule: $(CLOCK_RULE_INPUTS)
	@mkdir -p $(CLOCK_RULE_DIR)
	@$(call clock_rule_run,$(FINAL_DEF),$(CLOCK_RULE_DIR)/final); \
	status=$$?; cat $(CLOCK_RULE_DIR)/final.log; exit $$status

# Four broken copies must fail.
#
# In the first, a clock wire on M2 moves from the second track above a rail to
# the first, 0.027 um from the rail: inside the rule's 0.036 um and clear of the
# LEF's 0.018 um. The rails lie on the 0.27 um row edges.
#
# In the second, the first clock net has lost the rule. In the third, the rule
# in the DEF gives M4 the LEF's spacing of 0.024 um.
#
# In the fourth, the first clock wire on M6 that is 5 um or longer and runs
# within 0.2 um of a supply stripe is marked TAPER and moved towards the stripe
# until 0.048 um lie between them: inside the rule's 0.064 um, and clear of the
# LEF's 0.032 um for narrow wires, though not of the 0.072 um that its spacing
# table asks next to a stripe. Two short TAPER jogs on M6 keep the wire joined
# to its vias, so that it is measured as a TAPER wire far from every pin along
# the net and fails outside the pin access. M6 wires are 0.032 um wide.
check_clock_rule_bad: $(CLOCK_RULE_INPUTS)
	@mkdir -p $(CLOCK_RULE_DIR)
	awk -v rule=$(CLOCK_RULE_NAME) -v expect=$(CLOCK_RULE_DIR)/moved_wire.expect ' \
	    /^NETS / { nets = 1 } \
	    nets && $$1 == "-" { clock = 0; name = $$2 } \
	    nets && index($$0, "+ NONDEFAULTRULE " rule) { clock = 1 } \
	    clock && !done && $$1 == "NEW" && $$2 == "M2" && $$3 == "(" && $$6 == ")" && $$7 == "(" && \
	        $$9 == "*" && $$5 % 270 == 81 { \
	        $$5 -= 36; done = 1; \
	        printf "net %s wire (%.3f, %.3f)-(%.3f, %.3f) is 0.027 um from the supply wire of ", \
	            name, $$4 / 1000, $$5 / 1000, $$8 / 1000, $$5 / 1000 > expect \
	    } \
	    { print }' $(FINAL_DEF) > $(CLOCK_RULE_DIR)/moved_wire.def
	! cmp -s $(FINAL_DEF) $(CLOCK_RULE_DIR)/moved_wire.def
	! $(call clock_rule_run,$(CLOCK_RULE_DIR)/moved_wire.def,$(CLOCK_RULE_DIR)/moved_wire)
	grep '^FAIL spacing M2 ' $(CLOCK_RULE_DIR)/moved_wire.txt | grep -F -f $(CLOCK_RULE_DIR)/moved_wire.expect
	awk -v rule=$(CLOCK_RULE_NAME) -v expect=$(CLOCK_RULE_DIR)/no_rule.expect ' \
	    /^NETS / { nets = 1 } \
	    nets && $$1 == "-" { name = $$2 } \
	    nets && !done && sub(" [+] NONDEFAULTRULE " rule, "") { done = 1; print name > expect } \
	    { print }' $(FINAL_DEF) > $(CLOCK_RULE_DIR)/no_rule.def
	! cmp -s $(FINAL_DEF) $(CLOCK_RULE_DIR)/no_rule.def
	! $(call clock_rule_run,$(CLOCK_RULE_DIR)/no_rule.def,$(CLOCK_RULE_DIR)/no_rule)
	net=$$(cat $(CLOCK_RULE_DIR)/no_rule.expect); \
	grep -F "FAIL tree: clock net $$net carries no NONDEFAULTRULE $(CLOCK_RULE_NAME)" $(CLOCK_RULE_DIR)/no_rule.log
	sed '/^NONDEFAULTRULES/,/^END NONDEFAULTRULES/s/\(LAYER M4 WIDTH [0-9]* SPACING \)[0-9]*/\124/' $(FINAL_DEF) \
	    > $(CLOCK_RULE_DIR)/lef_spacing.def
	! cmp -s $(FINAL_DEF) $(CLOCK_RULE_DIR)/lef_spacing.def
	! $(call clock_rule_run,$(CLOCK_RULE_DIR)/lef_spacing.def,$(CLOCK_RULE_DIR)/lef_spacing)
	grep "^FAIL rule $(CLOCK_RULE_NAME): M4 spacing is 0.024 um, not 2 times the LEF's 0.024 um" \
	    $(CLOCK_RULE_DIR)/lef_spacing.log
	awk -v rule=$(CLOCK_RULE_NAME) -v expect=$(CLOCK_RULE_DIR)/far_taper.expect ' \
	    /^SPECIALNETS / { special = 1 } \
	    /^END SPECIALNETS/ { special = 0 } \
	    special && / SHAPE STRIPE / { \
	        for (i = 1; i < NF; i++) if ($$i == "M6" && $$(i + 3) == "SHAPE") { \
	            stripes++; centre[stripes] = $$(i + 7); half[stripes] = $$(i + 1) / 2 } \
	    } \
	    /^NETS / { nets = 1 } \
	    nets && $$1 == "-" { clock = 0; name = $$2 } \
	    nets && index($$0, "+ NONDEFAULTRULE " rule) { clock = 1 } \
	    clock && !done && $$1 == "NEW" && $$2 == "M6" && $$3 == "(" && $$6 == ")" && $$7 == "(" && \
	        $$9 == "*" && ($$8 - $$4 >= 5000 || $$4 - $$8 >= 5000) { \
	        gap = 1e9; \
	        for (i = 1; i <= stripes; i++) { \
	            away = $$5 - centre[i]; side = away < 0 ? -1 : 1; away = away * side - half[i] - 16; \
	            if (away < gap) { gap = away; toward = -side } \
	        } \
	        if (gap < 200) { \
	            start = $$4; end = $$8; y = $$5 + toward * (gap - 48); done = 1; \
	            print "      NEW M6 TAPER ( " start " " $$5 " ) ( * " y " )"; \
	            print "      NEW M6 TAPER ( " end " " $$5 " ) ( * " y " )"; \
	            $$0 = "      NEW M6 TAPER ( " start " " y " ) ( " end " * )"; \
	            printf "net %s wire (%.3f, %.3f)-(%.3f, %.3f), marked TAPER ", \
	                name, start / 1000, y / 1000, end / 1000, y / 1000 > expect \
	        } \
	    } \
	    { print }' $(FINAL_DEF) > $(CLOCK_RULE_DIR)/far_taper.def
	! cmp -s $(FINAL_DEF) $(CLOCK_RULE_DIR)/far_taper.def
	! $(call clock_rule_run,$(CLOCK_RULE_DIR)/far_taper.def,$(CLOCK_RULE_DIR)/far_taper)
	grep '^FAIL spacing M6 ' $(CLOCK_RULE_DIR)/far_taper.txt | grep -F -f $(CLOCK_RULE_DIR)/far_taper.expect | \
	    grep ' um from a pin along the net, is '
