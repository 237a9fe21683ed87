# Power grid: rails, M5/M6 straps over core and macros, M7 straps, M8/M9 mesh,
# and M5 straps at the rail ends beside the macros
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] rail_ends.tcl]

load_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -pins {M9} -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
  -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing \
  -pitch $pdn_m6_pitch -offset $pdn_m6_offset
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing \
  -pitch $pdn_mesh_pitch -offset $pdn_m7_offset
add_pdn_stripe -grid core -layer M8 -width $pdn_mesh_width -spacing $pdn_mesh_spacing \
  -pitch $pdn_mesh_pitch -offset $pdn_m8_offset
add_pdn_stripe -grid core -layer M9 -width $pdn_mesh_width -spacing $pdn_mesh_spacing \
  -pitch $pdn_mesh_pitch -offset $pdn_m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $pdn_stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_stack_cut_pitch

# Macros: their M4 supply pins meet the M5 straps
define_pdn_grid -name macros -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report $build_dir/power_grid_failed_vias.rpt
rail_ends

# The grid alone against the technology rules
set report $build_dir/power_grid_drc.rpt
drt::check_drc -output_file $report
set violations [regexp -all {violation type} [read [open $report]]]
if {$violations} { error "power grid: $violations rule violations, see $report" }

save_stage power_grid
