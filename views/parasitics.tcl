# Parasitics of the final layout, extracted as sign-off extracts them
source [file join [file dirname [info script]] .. flow route_settings.tcl]

set view_dir $::env(VIEW_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_def $::env(VIEW_DEF)

# The platform's via resistances, which the technology LEF lacks
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $rc_rules

# The kit's extraction rules have a single corner, so both files hold the
# same parasitics.
write_spef $view_dir/lsv_slow.spef
write_spef $view_dir/lsv_fast.spef
