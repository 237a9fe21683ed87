# Clock tree and timing repair at both corners
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] test_controls.tcl]

load_corners place_detail
read_timing
set_wire_rc -clock -layer $clock_wire_layer

# Tree over every register and macro clock pin
# The tree is built without non-default rules, because repair after a tree
# with them stops on a database error. The lanes' datapath gates drive a few
# thousand registers each, so they may be copied, which lets each copy sit
# near its own registers and later in the tree.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -apply_ndr none -clone_clock_gates

detailed_placement

# Scan chains by leaf clock net
hold_control_registers 0
source [file join [file dirname [info script]] scan_order.tcl]
hold_control_registers 1

# Port budgets now count from the tree's mean arrival
clocked_timing
source [file join [file dirname [info script]] macro_clock.tcl]
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# Setup, then hold, at both corners
report_test_control_trees "before repair"
repair_design
repair_timing -setup -setup_margin $setup_margin_clocked \
  -max_utilization $repair_max_utilization_clocked
repair_hold -hold_margin $hold_margin -setup_margin $hold_setup_margin \
  -max_utilization $repair_max_utilization_clocked
source [file join [file dirname [info script]] joined_inputs.tcl]
split_joined_inputs clock_tree
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage
report_clock_skew
report_test_control_trees "after repair" $build_dir/test_controls_clock_tree.tsv
flow_failing_paths $build_dir/clock_tree_failing.tsv

save_stage clock_tree
