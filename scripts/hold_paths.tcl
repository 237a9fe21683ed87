# Worst hold path through each hold buffer of a routed database, at one corner
source [file join [file dirname [info script]] .. flow route_settings.tcl]

foreach name {HOLD_ODB HOLD_CORNER HOLD_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set corner $::env(HOLD_CORNER)
switch $corner {
  slow { set corner_libs [concat $slow_libs $macro_libs] }
  fast { set corner_libs [concat $fast_libs $macro_libs] }
  default {
    puts "FAIL corner $corner is neither slow nor fast"
    exit 1
  }
}

# One corner a session, flow constraints with the tree propagated
foreach lib $corner_libs { read_liberty $lib }
read_db $::env(HOLD_ODB)
clocked_timing
flow_extract

proc pin_name {pin} {
  return [get_full_name $pin]
}

proc pin_kind {pin} {
  set name [get_full_name $pin]
  if {[get_ports -quiet $name] ne "" && [string first / $name] < 0} { return port }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master in [list $::coef_master $::vector_master]} { return macro }
  return [get_property $pin lib_pin_name]
}

# Hold buffers are named by the repair, one row each
set table [open $::env(HOLD_TABLE) w]
puts $table "buffer\tmaster\tslack_ps\tstartpoint\tendpoint\tendpoint_kind"
set count 0
set unmatched 0
foreach inst [get_cells hold*] {
  set name [get_full_name $inst]
  set input [get_pins $name/A]
  set paths [find_timing_paths -through $input -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $table "$name\t[get_property $inst ref_name]\t-\t-\t-\tunconstrained"
    incr unmatched
    continue
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [format %.2f [get_property $path slack]]
  puts $table "$name\t[get_property $inst ref_name]\t$slack\t[pin_name $start]\t[pin_name $end]\t[pin_kind $end]"
  incr count
}
close $table
puts "hold buffers: $count with a path, $unmatched without"
if {$count == 0} {
  puts "FAIL no hold buffer found"
  exit 1
}
