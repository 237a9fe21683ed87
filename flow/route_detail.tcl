# Detailed route on the global route's guides
source [file join [file dirname [info script]] route_settings.tcl]

load_corners route_global
clocked_timing
set_thread_count $route_thread_count

detailed_route -output_drc $build_dir/route_detail_drc.rpt \
  -droute_end_iter $route_iterations_detailed -verbose 1
check_wiring

extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage
report_failing_paths -format tsv -max_count 40 -file $build_dir/route_detail_failing.tsv

save_stage route_detail
