# Timing ECO on the routed database: repair on extracted wires, route the
# touched nets again and keep only the rounds that gain
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] test_controls.tcl]

load_corners route_detail
clocked_timing
set_thread_count $route_thread_count

flow_extract
report_stage

flow_routed_repair $routed_repair_rounds $setup_margin_routed $hold_margin_routed \
  $build_dir/route_eco_drc.rpt
flow_check_wiring

flow_extract
report_stage
report_clock_skew
report_test_control_trees "after routed repair" $build_dir/test_controls_route_eco.tsv
flow_failing_paths $build_dir/route_eco_failing.tsv

save_stage route_eco
