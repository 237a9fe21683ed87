# Timing ECO on the routed database: repair on extracted wires, route the
# touched nets again and keep only the rounds that gain
source [file join [file dirname [info script]] route_settings.tcl]

load_corners route_detail
clocked_timing
set_thread_count $route_thread_count

extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage

repair_routed_timing -rounds $routed_repair_rounds \
  -setup_margin $setup_margin_routed -hold_margin $hold_margin_routed \
  -extract_args [list -ext_model_file $rc_rules] \
  -route_args [list -output_drc $build_dir/route_eco_drc.rpt]
check_wiring

extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage
report_clock_skew
report_failing_paths -format tsv -max_count 40 -file $build_dir/route_eco_failing.tsv

save_stage route_eco
