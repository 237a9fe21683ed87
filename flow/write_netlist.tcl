# Placed netlist, with the scan chains stitched
source [file join [file dirname [info script]] settings.tcl]

load_stage place_detail
write_verilog [env_or PLACED_NETLIST $build_dir/placed.v]
