# Global route of the clocked design
source [file join [file dirname [info script]] route_settings.tcl]

load_corners clock_tree
read_timing
set_wire_rc -clock -layer $clock_wire_layer

set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $route_layer_adjustment
global_route -congestion_iterations $route_iterations -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

save_route_stage route_global
