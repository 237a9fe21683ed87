# Lampasas-LSV link solver, flat block, the 1.2 GHz speed grade: the same layout as
# signoff/lsv.toml, judged at the grade's period and port budgets
include = "signoff/lsv-1g2.limits.toml"
design = "design.json"

[files]
synth = "build/synth/lsv.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Modes; func is the main one
[[mode]]
name = "func"
sdc = ["constraints/func-1g2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift-1g2.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist-1g2.sdc"]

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
# The specification scales the macro power with the clock for this grade: 3 mW x 1.2/1.1 =
# 3.3 mW per active macro and 0.3 mW x 1.2/1.1 = 0.33 mW per idle one. The Liberty gives an
# active macro 2.69 pJ a clock pulse, 3.23 mW at 1.2 GHz, and a gated one 0.129 mW of
# leakage, so 0.20 mW on each brings an idle macro to 0.329 mW, over the scaled 0.327 mW,
# and an active one to 3.56 mW.
[power]
# The workload runs the clock at the grade's period
workload = "test=workload +period_ns=0.833"
# The workload prints a window that lies inside its solves, so the drop is judged at solve power
from_ns = "power_from_ns"
to_ns = "power_to_ns"
macro_mw = { fakeram_256x64 = 0.20, fakeregfile_64x64 = 0.20 }

# Block power in the solve window, from release 1.7: 18% below release 1.6's 94.9 mW
# (specification, section Block power)
[[goal]]
figure = "power_mw"
max = 77.5
