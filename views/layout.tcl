# LEF abstract and netlists of the final layout
source [file join [file dirname [info script]] .. flow route_settings.tcl]

set view_dir $::env(VIEW_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(VIEW_DEF)

# Abstract
# Every layer in use is blocked over the whole die, so the chip routes no
# signal across the block. The M9 straps of the mesh come out as the VDD and
# VSS pins.
write_abstract_lef -bloat_occupied_layers $view_dir/lsv.lef

# Netlists
# The physical one keeps the fill and tap cells and their supply pins.
write_verilog -remove_cells [concat $filler_masters $tap_master] $view_dir/lsv.v
write_verilog -include_pwr_gnd $view_dir/lsv_physical.v
