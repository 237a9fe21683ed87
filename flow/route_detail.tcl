# Detailed route on the global route's guides
source [file join [file dirname [info script]] route_settings.tcl]

load_corners route_global
clocked_timing
set_thread_count $route_thread_count

detailed_route -output_drc $build_dir/route_detail_drc.rpt \
  -droute_end_iter $route_iterations_detailed -verbose 1
flow_check_wiring

flow_extract
report_stage
flow_failing_paths $build_dir/route_detail_failing.tsv

save_stage route_detail
