# Functional-mode timing of the placed design at the slow corner
source [file join [file dirname [info script]] settings.tcl]

load_stage place_detail
read_timing $func_sdc_file
estimate_parasitics -placement

set report $build_dir/place_report.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_design_area >> $report
