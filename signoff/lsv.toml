# Lampasas-LSV link solver, flat block
include = "signoff/lsv.limits.toml"
design = "design.json"

[files]
synth = "build/synth/lsv.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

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

# The reset pin is driven like every other input. It has no budget in operation and shift,
# where it is asynchronous and feeds only the synchronizer.
[[timing.port]]
name = "rst_n"
modes = ["func", "bist", "shift"]
driver = "BUFx2_ASAP7_75t_R"

# In scan capture the synchronizer is bypassed and the tester drives rst_n as a synchronous
# input. It takes the north edge's largest input budget, that of step_strobe.
[[timing.port]]
name = "rst_n"
modes = ["capture"]
input_ns = [0.0, 0.500]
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


# Block power in the solve window, from release 1.7: 18% below release 1.6's 86.9 mW
# (specification, section Block power)
[[goal]]
figure = "power_mw"
max = 71.0
