# Metal-only ECO, finishing session: database, netlist, checks and timing of the spliced DEF
source [file join [file dirname [info script]] .. flow route_settings.tcl]

set eco_dir [env_or ECO_BUILD build/eco]
set net_table $eco_dir/touched_nets.tsv

# The same session times the release through the same nets: ECO_SIDE=before
# reads the released DEF, checks it against the table's first columns and
# writes only its reports
set side [env_or ECO_SIDE after]
if {$side eq "after"} {
  set layout_def $eco_dir/final.def
  set out_dir $eco_dir
} elseif {$side eq "before"} {
  set layout_def [env_or ECO_BASE_DEF $build_dir/final.def]
  set out_dir $eco_dir/before
} else {
  error "ECO: ECO_SIDE is $side, neither before nor after"
}
file mkdir $out_dir

define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $layout_def
clocked_timing
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Touched nets and their wire before the ECO
set rows {}
set table [open $net_table]
gets $table
while {[gets $table line] >= 0} {
  lappend rows [split $line \t]
}
close $table
if {[llength $rows] == 0} { error "ECO: $net_table lists no net" }

# dont_touch of the base, which the DEF lost
set held_file [open $eco_dir/dont_touch.txt]
set held 0
while {[gets $held_file line] >= 0} {
  lassign $line kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} { error "ECO: dont_touch $kind $name is not in the layout" }
  $object setDoNotTouch 1
  incr held
}
close $held_file
puts "ECO dont_touch restored: $held"

proc violation_count {file} {
  if {![file exists $file]} { error "ECO: no violation report $file" }
  set report [open $file]
  set count [regexp -all -line {^violation type:} [read $report]]
  close $report
  return $count
}

# Every net connected by metal, the router's rule check on the whole layout,
# and antennas
set wiring_faults [flow_check_wiring]
puts "ECO wiring faults: $wiring_faults"
file delete $out_dir/final_drc.rpt
drt::check_drc -output_file $out_dir/final_drc.rpt
set violations [violation_count $out_dir/final_drc.rpt]
set route_violations 0
if {$side eq "after"} { set route_violations [violation_count $eco_dir/eco_drc.rpt] }
puts "ECO rule violations: $violations in the layout, $route_violations after the route session"
set antenna_faults [check_antennas -report_file $out_dir/antenna.rpt]
if {![string is integer -strict $antenna_faults]} { error "ECO: antenna check gave no count" }

if {$side eq "after"} { write_db $out_dir/eco.odb }

flow_extract
report_stage

# Wire length before and after, and the worst setup and hold path through
# each touched net at both corners (ps)
proc path_fields {paths} {
  if {[llength $paths] == 0} { return [list - - -] }
  set path [lindex $paths 0]
  list [format %.1f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set report [open $out_dir/eco_nets.rpt w]
puts $report "Touched nets of $layout_def\n"
puts $report [format "%-40s %6s %6s %10s %10s %10s" net pins pins length length routed]
puts $report [format "%-40s %6s %6s %10s %10s %10s" "" before after "before um" "after um" "um here"]
puts $report "(the length here is read from $side's layout)"
set mismatches 0
foreach row $rows {
  lassign $row name pins_before pins_after length_before length_after
  set pins [expr {$side eq "after" ? $pins_after : $pins_before}]
  set length [expr {$side eq "after" ? $length_after : $length_before}]
  set net [$block findNet $name]
  set here -
  if {$net ne "NULL"} {
    set wire [$net getWire]
    set here [format %.3f [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]]
    if {$here != $length || [llength [$net getITerms]] != $pins} { incr mismatches }
  } elseif {$pins ni {0 removed}} {
    incr mismatches
  }
  puts $report [format "%-40s %6s %6s %10s %10s %10s" $name $pins_before $pins_after $length_before $length_after $here]
}
puts $report "\nNets whose pins or wire here differ from the table's $side columns: $mismatches"
puts $report "Wiring faults: $wiring_faults"
puts $report "Rule violations in the whole layout: $violations"
if {$side eq "after"} {
  puts $report "Violations that the router left in the route session: $route_violations"
}
puts $report "Nets with antenna violations: $antenna_faults\n"

# The before side's slacks stand beside the ECO's where that session ran first
set before_slack {}
set before_file $eco_dir/before/timing.tsv
if {$side eq "after" && [file exists $before_file]} {
  set timing [open $before_file]
  while {[gets $timing line] >= 0} {
    lassign [split $line \t] name corner check slack
    dict set before_slack "$name $corner $check" $slack
  }
  close $timing
}

set timing [open $out_dir/timing.tsv w]
puts $report [format "%-28s %-5s %-5s %9s %9s  %s" net corner check "slack ps" before "startpoint -> endpoint"]
set missing 0
foreach row $rows {
  set name [lindex $row 0]
  set nets [get_nets -quiet $name]
  if {[llength $nets] == 0} {
    if {[$block findNet $name] ne "NULL"} { incr missing }
    puts $report [format "%-28s %-5s %-5s %9s %9s  %s" $name - - - - "not in the timing graph"]
    continue
  }
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -through $nets -path_delay $delay -corner $corner \
        -group_path_count 1]
      lassign [path_fields $paths] slack start end
      set ends [expr {$slack eq "-" ? "no constrained path" : "$start -> $end"}]
      set key "$name $corner $check"
      set before [expr {[dict exists $before_slack $key] ? [dict get $before_slack $key] : "-"}]
      puts $report [format "%-28s %-5s %-5s %9s %9s  %s" $name $corner $check $slack $before $ends]
      puts $timing "$name\t$corner\t$check\t$slack\t$start\t$end"
    }
  }
}
close $timing
close $report
puts "ECO report: $out_dir/eco_nets.rpt"

# Full paths of the worst setup and hold through each touched net
foreach row $rows {
  set nets [get_nets -quiet [lindex $row 0]]
  if {[llength $nets] == 0} { continue }
  foreach corner {slow fast} {
    report_checks -through $nets -path_delay max -corner $corner -digits 1
    report_checks -through $nets -path_delay min -corner $corner -digits 1
  }
}

if {$mismatches || $missing || $wiring_faults || $violations || $route_violations || $antenna_faults} {
  error "ECO: $mismatches nets differ from the table, $missing are not timed,\
    $wiring_faults wiring faults, $violations rule violations, $antenna_faults antenna faults"
}
