# Lampasas-LSV link solver: the specification's limits for the 1.2 GHz speed
# grade of the flat block. Everything is as for the 1.1 GHz block except the
# functional and BIST clock period and the port budgets of those two modes,
# which keep the shares of the 909 ps period that the 1.1 GHz budgets take,
# rounded up to 0.1%. Scan shift and scan capture keep their 100 MHz clock and
# their budgets in ns.
kind = "block"
kit = "asap7"

# The same netlist as the 1.1 GHz block: about 55,000 synthesized cells, and
# a ceiling of twice that.
cells = 110000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clock: 1.2 GHz in the functional and BIST modes, 100 MHz in scan shift and
# in scan capture, which runs at the tester's clock. The tester-clock entry
# comes first because the first entry that matches binds. Uncertainty stays
# 30 ps for setup and 8 ps for hold.
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

# Port budgets in scan shift and scan capture, as for the 1.1 GHz block.
# These entries come first so that the tester-clock modes bind to them.
[[timing.port]]
name = "s_axis_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "step_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "status_*"
modes = ["shift", "capture"]
output_ns = [0.0, 0.320]
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bist_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Port budgets at speed, as shares of the 833 ps period.
# Input stream, west edge: 410 of 909 ps, 45.2% (376.5 ps)
[[timing.port]]
name = "s_axis_*"
modes = ["func", "bist"]
input_pct = [0.0, 45.2]
output_pct = [0.0, 45.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Output stream, east edge: 455 of 909 ps, 50.1% (417.3 ps)
[[timing.port]]
name = "m_axis_*"
modes = ["func", "bist"]
input_pct = [0.0, 50.1]
output_pct = [0.0, 50.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Step strobe and status, north edge: 500 and 320 of 909 ps, 55.1% and
# 35.3% (459.0 and 294.0 ps)
[[timing.port]]
name = "step_*"
modes = ["func", "bist"]
input_pct = [0.0, 55.1]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "status_*"
modes = ["func", "bist"]
output_pct = [0.0, 35.3]
load_ff = 10

# Scan and BIST ports, south edge: 450 of 909 ps, 49.6% (413.2 ps)
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_pct = [0.0, 49.6]
output_pct = [0.0, 49.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bist_*"
modes = ["func", "bist"]
input_pct = [0.0, 49.6]
output_pct = [0.0, 49.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clock port driver
[[timing.port]]
name = "clk"
modes = ["func", "bist", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"

# Throughput at four lanes, in cycles as for the 1.1 GHz block.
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

# The same outline as the 1.1 GHz block: die 288.954 x 181.440 um.
[[goal]]
figure = "die_area_um2"
max = 52430
