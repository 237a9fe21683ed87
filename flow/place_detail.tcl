# Detailed placement and the placed design for the next stages
source [file join [file dirname [info script]] settings.tcl]

load_stage scan_stitch
read_timing

# A buffer on every port but the clock, so that no port meets logic directly
buffer_ports -inputs -outputs

# The port buffers are held, because setup repair took out the one on rst_n,
# whose only path is its max delay bound, to gain a few ps.
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
}
puts "Port buffers held: $held"

# Test-control trees, held before repair
source [file join [file dirname [info script]] test_controls.tcl]
build_test_control_trees

# Slew, load and fanout, ahead of legalization
estimate_parasitics -placement
repair_design

# Setup, before the clock tree
repair_timing -setup -setup_margin $setup_margin_placement \
  -max_utilization $repair_max_utilization

# Repair buffers join the region of the register that they serve, and
# legalization then drags them to the pin strip, up to 155 um from their
# logic. Only the port registers themselves stay held.
set freed 0
foreach group [[ord::get_db_block] getGroups] {
  foreach inst [$group getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      $group removeInst $inst
      incr freed
    }
  }
}
puts "Cells other than registers taken out of port regions: $freed"

source [file join [file dirname [info script]] joined_inputs.tcl]
split_joined_inputs place_detail

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_test_control_trees placed $build_dir/test_controls_placed.tsv

# Vt mix of the standard cells, taps and ties left out
set cell_count 0
set slvt_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
  incr cell_count
  if {[string match *_SL [$master getName]]} { incr slvt_count }
}
puts [format "SLVT cells: %d of %d (%.1f %%)" $slvt_count $cell_count \
  [expr {100.0 * $slvt_count / $cell_count}]]

save_stage place_detail
write_def $build_dir/placed.def
