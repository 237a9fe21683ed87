# Team tools and their fixed options

# Synthesis: the script takes the output folder, LANES, the SDC and the RTL files in order.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH := gatesyn $(SYNTH_SCRIPT)

# Layout: OpenROAD command line, four threads on the shared machine
PNR := laypnr -exit -no_init -no_splash -threads 4

# Layout steps that use the router's own commands, sourced by the route stages
export FLOW_HOOKS := tools/layout_hooks.tcl

# Hand-off view steps that use the router's own commands, sourced by the timing model sessions
export VIEW_HOOKS := tools/view_hooks.tcl

# Simulation in four states; the bench adds its own file list, top and seed.
SIM := poppy sim

# Equivalence of a netlist with the RTL, from a job file
EQUIV := eqcheck --config

TOOL_NAMES := gatesyn laypnr poppy eqcheck

.PHONY: tools-check
tools-check:
	@for tool in $(TOOL_NAMES); do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	    $$tool --version | head -1; \
	done
