# Liberty model of the block in one mode at one corner
source [file join [file dirname [info script]] .. flow route_settings.tcl]

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

# One corner a session
# With a second corner loaded, the fast model takes the slow clock-to-output
# times, which would hide hold misses at the chip level.
switch $corner {
  slow { set corner_libs [concat $slow_libs $macro_libs] }
  fast { set corner_libs [concat $fast_libs $macro_libs] }
  default { error "unknown corner $corner" }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $corner_libs { read_liberty $lib }
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

# The run-time copy of the mode's constraints has no set_driving_cell. A driver
# on clk would add its delay to every arc of the model, and the chip brings
# its own.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Gate inputs that carry one signal, or a signal and its inverse, are timed one
# by one, as the sign-off times them. Timed as switching together, they put the
# hold arc at m_axis_tready up to 8.9 ps over the flat timing.
source $::env(VIEW_HOOKS)
view_model_timing

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name lsv_${mode}_$corner -cell_name lsv $::env(VIEW_LIB)
