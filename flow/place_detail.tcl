# Detailed placement and the placed design for the next stages
source [file join [file dirname [info script]] settings.tcl]

load_stage scan_stitch
read_timing

# Slew, load and fanout, ahead of legalization
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_stage place_detail
write_def $build_dir/placed.def
