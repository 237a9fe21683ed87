# Filler cells in every free site, then the final database, DEF and netlist
source [file join [file dirname [info script]] route_settings.tcl]

load_corners route_eco

# Fillers alone, without decap: a decap cell's M1 placed after routing can
# come within spacing of the routed wires.
filler_placement $filler_masters
check_placement -verbose
global_connect

save_stage fill
write_def $build_dir/final.def
write_verilog -remove_cells [concat $filler_masters $tap_master] $build_dir/final.v
