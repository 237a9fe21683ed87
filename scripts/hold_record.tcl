# Hold buffer paths, clock arrivals and clock structure of a routed database, one corner a session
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

foreach lib $corner_libs { read_liberty $lib }
read_db $::env(HOLD_ODB)
clocked_timing
flow_extract

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc path_pins {path} {
  set names {}
  foreach point [get_property $path points] {
    lappend names [get_full_name [get_property $point pin]]
  }
  return [join $names ,]
}

proc location {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { return "-" }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  return [format "%.2f,%.2f" $x $y]
}

# Leaf buffer, clock gate and the whole clock path above a register clock pin
proc clock_source {pin} {
  set leaf -
  set gate -
  set gate_master -
  set cells {}
  while {[llength $cells] < 60} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    lappend cells $name
    if {[string match ICG* $master]} {
      if {$gate eq "-"} {
        set gate $name
        set gate_master $master
      }
      set pin [get_pins $name/CLK]
    } else {
      if {$leaf eq "-" && $gate eq "-"} { set leaf $name }
      set pin [get_pins $name/A]
    }
  }
  return [list $leaf $gate $gate_master [join [lreverse $cells] ,]]
}

set table [open $::env(HOLD_TABLE) w]
# A session of one corner has one scene, whatever its name
set sinks [::clock_arrival::sinks clk]
if {[dict size $sinks] != 1} {
  puts "FAIL [dict size $sinks] scenes of clock arrivals, not one"
  exit 1
}
set arrivals [lindex $sinks 1]
set mean [::clock_arrival::mean $arrivals]
set arrival_by_name {}
dict for {pin time} $arrivals { dict set arrival_by_name [get_full_name $pin] $time }
puts $table "mean\t[format %.2f $mean]\t[dict size $arrivals]"
puts $table "worst_setup\t[format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $table "worst_hold\t[format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

# One row a hold buffer: worst path of each kind through its input
set registers {}
set endpoints {}
foreach inst [get_cells hold*] {
  set name [get_full_name $inst]
  foreach delay {min max} {
    set paths [find_timing_paths -through [get_pins $name/A] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $table "buffer\t$name\t$delay\t-\t-\t-\t-"
      continue
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $table "buffer\t$name\t$delay\t[format %.2f [get_property $path slack]]\t$start\t$end\t[path_pins $path]"
    foreach pin [list $start $end] {
      if {[string first / $pin] >= 0} { dict set registers [file dirname $pin] 1 }
    }
    dict set endpoints $end 1
  }
}

# Endpoints of another corner's table, so that both corners time the same ones
if {[info exists ::env(HOLD_ENDPOINTS_FROM)] && $::env(HOLD_ENDPOINTS_FROM) ne ""} {
  set other [open $::env(HOLD_ENDPOINTS_FROM)]
  while {[gets $other line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "buffer" && [lindex $fields 5] ni {"" -}} {
      dict set endpoints [lindex $fields 5] 1
    }
  }
  close $other
}

# Worst path of each kind at every endpoint seen
foreach end [dict keys $endpoints] {
  foreach delay {min max} {
    set paths [find_timing_paths -to [get_pins $end] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $table "endpoint\t$end\t$delay\t-\t-\t-"
      continue
    }
    set path [lindex $paths 0]
    puts $table "endpoint\t$end\t$delay\t[format %.2f [get_property $path slack]]\t[get_full_name [get_property $path startpoint]]\t[path_pins $path]"
  }
}

# Clock arrival and structure of the registers on these paths
foreach reg [dict keys $registers] {
  set clock_pin [get_pins -quiet $reg/CLK]
  if {$clock_pin eq ""} continue
  set arrival -
  if {[dict exists $arrival_by_name $reg/CLK]} {
    set arrival [format %.2f [dict get $arrival_by_name $reg/CLK]]
  }
  lassign [clock_source $clock_pin] leaf gate gate_master tree
  set gate_at [expr {$gate eq "-" ? "-" : [location $gate]}]
  puts $table "register\t$reg\t$arrival\t$leaf\t$gate\t$gate_master\t[location $reg]\t[location $leaf]\t$gate_at\t$tree"
}
close $table
puts "hold record: [llength [get_cells hold*]] buffers, [dict size $endpoints] endpoints, [dict size $registers] registers at the $corner corner"
