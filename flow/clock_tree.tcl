# Clock tree and timing repair at both corners
source [file join [file dirname [info script]] route_settings.tcl]

load_corners place_detail
read_timing
set_wire_rc -clock -layer $clock_wire_layer

# Tree over every register and macro clock pin
# The tree is built without non-default rules, because repair after a tree
# with them stops on a database error.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -apply_ndr none
detailed_placement

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_timing
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# Setup, then hold, at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin_clocked \
  -max_utilization $repair_max_utilization_clocked
repair_timing -hold -hold_margin $hold_margin \
  -max_utilization $repair_max_utilization_clocked
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -corner $corner -format end
  report_checks -path_delay min -corner $corner -format end
}
report_clock_skew
report_design_area

save_route_stage clock_tree
