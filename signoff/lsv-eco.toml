# Lampasas-LSV link solver, flat block: release 1.4, the metal-only ECO of
# release 1.3's routed layout
include = "signoff/lsv.limits.toml"
design = "eco/design.json"

# The new RTL's synthesized netlist is the reference of equivalence
[files]
synth = "build/eco/synth/lsv.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Modes; func is the main one
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Macros from the kit, simulated by the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# Scan flops and chains are added by the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The reset pin has no budget, but it is driven like every other input.
[[timing.port]]
name = "rst_n"
modes = ["func", "bist", "shift"]
driver = "BUFx2_ASAP7_75t_R"

# Reset synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and passes through the two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["bist"]
reason = "BIST runs with scan off, so the synchronizer works as in the functional mode"

# Macro power beside their clock-pin energy
# The Liberty gives an active macro about 3 mW from its clock pin and a gated one about
# 0.13 mW of leakage, so 0.17 mW on each brings an idle macro to the specification's 0.3 mW.
[power]
workload = "test=workload"
# The workload prints a window that lies inside its solves, so the drop is judged at solve power
from_ns = "power_from_ns"
to_ns = "power_to_ns"
macro_mw = { fakeram_256x64 = 0.17, fakeregfile_64x64 = 0.17 }

# Release 1.4 keeps release 1.3's ports, pins, outline, clock tree and every
# cell in its place, fill included. Only wires and vias up to M7 may change,
# on the nets whose pins the patch moves. The supply layers M8 and M9 and the
# vias that reach them stay as they are.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 1.4 is a metal-only ECO of release 1.3 on its spare cells"

# A metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

