# Global placement, timing-driven where it converges
source [file join [file dirname [info script]] settings.tcl]

load_stage scan_swap
read_timing
source [file join [file dirname [info script]] spares.tcl]

if {[catch {
  global_placement -timing_driven -density $place_density -random_seed $place_seed
} message]} {
  puts "Timing-driven placement stopped ($message); placing by wire length"
  global_placement -density $place_density -random_seed $place_seed
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

source [file join [file dirname [info script]] joined_inputs.tcl]
split_joined_inputs place_global

save_stage place_global
