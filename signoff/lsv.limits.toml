# Lampasas-LSV link solver: the specification's limits for the flat block
kind = "block"
kit = "asap7"

# Planned size, corrected after trial synthesis at four lanes: about 55,000
# synthesized cells. The ceiling is twice that, because synthesis settings
# alone move the count by half.
cells = 110000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clock: 1.1 GHz in the functional and BIST modes, 100 MHz in scan shift and
# in scan capture, which runs at the tester's clock. The tester-clock entry
# comes first because the first entry that matches binds.
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# Input stream, west edge
[[timing.port]]
name = "s_axis_*"
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Output stream, east edge
[[timing.port]]
name = "m_axis_*"
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Step strobe and status, north edge
[[timing.port]]
name = "step_*"
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "status_*"
modes = ["func", "bist", "shift", "capture"]
output_ns = [0.0, 0.320]
load_ff = 10

# Scan and BIST ports, south edge
[[timing.port]]
name = "scan_*"
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bist_*"
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clock port driver
[[timing.port]]
name = "clk"
modes = ["func", "bist", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"

# Throughput at four lanes: strobe to the first output beat of a step that
# stops after six sweeps, and of one that runs all ten.
[[goal]]
figure = "bench_solve_cycles"
max = 6400

[[goal]]
figure = "bench_fallback_cycles"
max = 10500

# Memory BIST: March C- on all 36 macros, bist_start to bist_done.
[[goal]]
figure = "bench_bist_cycles"
max = 12000

# Outline frozen with the RTL: 1.6:1, long side west to east, 62% starting
# utilization, die 288.954 x 181.440 um.
[[goal]]
figure = "die_area_um2"
max = 52430
