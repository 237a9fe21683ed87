# Scan hops of a routed database with their clock-gate domains and fast-corner clock arrivals
source [file join [file dirname [info script]] .. flow route_settings.tcl]

foreach name {HOPS_ODB HOPS_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(HOPS_ODB)]} {
  puts "FAIL no database $::env(HOPS_ODB)"
  exit 1
}

# Fast corner alone, flow constraints with the tree propagated
foreach lib [concat $fast_libs $macro_libs] { read_liberty $lib }
read_db $::env(HOPS_ODB)
clocked_timing
flow_extract
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
  }
  if {[llength $inputs] == 1} { return [lindex $inputs 0] }
  return ""
}

# The clock gate that a clock pin's clock comes through, or the clk port
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} { return clk }
    set driver [driver_of $net]
    if {$driver eq ""} { error "clock net [$net getName] has no driver" }
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} { return [$gate getName] }
    set input [single_input $gate]
    if {$input eq ""} { error "clock of [$inst getName] passes [$gate getName], neither a buffer nor a clock gate" }
    set net [$input getNet]
  }
  error "clock of [$inst getName] is more than 40 cells deep"
}

# Clock arrival midway between early and late, from the clk port
set source_arrival [get_property [get_ports clk] arrival_max_rise]
proc arrival {inst} {
  set pin [get_pins [$inst getName]/CLK]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e20} {
      puts "FAIL [$inst getName]/CLK has no clk arrival"
      exit 1
    }
  }
  expr {($early + $late) / 2.0 - $::source_arrival}
}

proc is_scan_flop {inst} {
  expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

# Registers' mean arrival, the port budgets' reference
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell ref_name] in [list $coef_master $vector_master]} { continue }
  if {[string match spare_* [get_full_name $cell]]} { continue }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e20} { continue }
  set total [expr {$total + ($early + $late) / 2.0 - $source_arrival}]
  incr count
}
if {$count == 0} {
  puts "FAIL no register has a clk arrival"
  exit 1
}
set mean_arrival [expr {$total / $count}]

# Each scan input traced back to the flop or port that drives it
set table [open $::env(HOPS_TABLE) w]
puts $table "kind\tlaunch\tcapture\tlaunch_domain\tcapture_domain\tlaunch_ps\tcapture_ps\tdifference_ps\thold_buffers\tother_buffers\tlength_um"
set dbu [$block getDefUnits]
set hops 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} { continue }
  set net [[$inst findITerm SI] getNet]
  set holds 0
  set others 0
  set source ""
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set source [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      puts "FAIL scan input of [$inst getName] has no driver"
      exit 1
    }
    set cell [$driver getInst]
    if {[is_scan_flop $cell]} {
      set source $cell
      break
    }
    set input [single_input $cell]
    if {$input eq ""} {
      puts "FAIL scan input of [$inst getName] is driven through [$cell getName], no buffer"
      exit 1
    }
    if {[string match hold* [$cell getName]]} { incr holds } else { incr others }
    set net [$input getNet]
  }
  if {$source eq ""} {
    puts "FAIL scan input of [$inst getName] not traced to a flop or port"
    exit 1
  }
  set capture [arrival $inst]
  set box [$inst getBBox]
  set x2 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y2 [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match scan_in* $source]} {
    set kind port
    set launch_name $source
    set launch_domain clk
    set launch $mean_arrival
    set bterm [$block findBTerm $source]
    lassign [$bterm getFirstPinLocation] found x1 y1
  } else {
    set kind hop
    set launch_name [$source getName]
    set launch_domain [clock_domain $source]
    set launch [arrival $source]
    set box [$source getBBox]
    set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set length [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}]
  puts $table [join [list $kind $launch_name [$inst getName] $launch_domain [clock_domain $inst] \
    [format %.2f $launch] [format %.2f $capture] [format %.2f [expr {$capture - $launch}]] $holds $others \
    [format %.2f $length]] \t]
  incr hops
}
close $table
puts "scan hops: $hops, register mean arrival [format %.2f $mean_arrival] ps over $count registers"
if {$hops == 0} {
  puts "FAIL no scan flop found"
  exit 1
}
