# Global route of the clocked design, with setup and hold repair on its wires
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] test_controls.tcl]

load_corners clock_tree
clocked_timing

# Wire estimates from the extraction rules
# With the layer figures of the platform, the clock nets under their spacing rule came
# out about 13 ps late at the fast corner, unevenly from leaf to leaf, and hold repair
# then buffered paths whose extracted hold already met its margin.
flow_estimate_from_rules

# Clock nets at double spacing
# The rule comes after the tree's repair, because repair on a tree built with
# its own rules stopped on a database error.
create_ndr -name $clock_ndr_name -spacing $clock_ndr_spacing -width $clock_ndr_width
assign_ndr -ndr $clock_ndr_name -all_clocks

set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $route_layer_adjustment
global_route -congestion_iterations $route_iterations -verbose \
  -congestion_report_file $build_dir/route_global_congestion.rpt

estimate_parasitics -global_routing
report_stage

# Repair on global-route wires, then route the changed nets again
report_test_control_trees "before repair"
repair_design
repair_timing -setup -setup_margin $setup_margin_clocked \
  -max_utilization $repair_max_utilization_clocked
repair_hold -hold_margin $hold_margin -setup_margin $hold_setup_margin \
  -max_utilization $repair_max_utilization_clocked
source [file join [file dirname [info script]] joined_inputs.tcl]
split_joined_inputs route_global
detailed_placement
check_placement -verbose
global_route -congestion_iterations $route_iterations -verbose \
  -congestion_report_file $build_dir/route_global_congestion.rpt

estimate_parasitics -global_routing
report_stage
report_test_control_trees "after repair" $build_dir/test_controls_route_global.tsv
flow_failing_paths $build_dir/route_global_failing.tsv

save_stage route_global
