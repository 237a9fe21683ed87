# Clock insertion delay and skew of a clocked database at one corner
source [file join [file dirname [info script]] .. flow route_settings.tcl]

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    puts "check_clock: failed ($::failures)"
    exit 1
  }
  puts "check_clock: passed"
  exit 0
}

# Inputs
foreach name {CHECK_ODB CHECK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
    finish
  }
}
set odb_file $::env(CHECK_ODB)
set corner $::env(CHECK_CORNER)
set parasitics [env_or CHECK_PARASITICS extract]
set work_dir [env_or CHECK_WORK build/checks]
set limit [env_or CLOCK_INSERTION_LIMIT_PS $insertion_limit]
if {![file exists $odb_file]} {
  fail "no database $odb_file"
  finish
}
if {$parasitics ni {extract global_route}} {
  fail "CHECK_PARASITICS is $parasitics, not extract or global_route"
  finish
}
if {![string is double -strict $limit]} {
  fail "insertion limit $limit is not a number"
  finish
}
file mkdir $work_dir

# One corner a session
# Liberty of a single corner only, because a second corner in the same session
# changes the latencies that the first one reports.
switch $corner {
  slow { set corner_libs [concat $slow_libs $macro_libs] }
  fast { set corner_libs [concat $fast_libs $macro_libs] }
  default {
    fail "corner $corner is neither slow nor fast"
    finish
  }
}
foreach lib $corner_libs { read_liberty $lib }
read_db $odb_file
set block [ord::get_db_block]

# Functional constraints with the tree propagated
set ::clock_tree_built 1
read_sdc $func_sdc_file
source $platform_dir/setRC.tcl

# Parasitics
set wired_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {[$net getWire] ne "NULL"} { incr wired_nets }
}
puts "corner $corner, parasitics $parasitics, nets with routed wires $wired_nets"
if {$parasitics eq "extract"} {
  if {$wired_nets == 0} {
    fail "$odb_file has no routed wires to extract (CHECK_PARASITICS=global_route estimates them)"
    finish
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef_file $work_dir/clock_$corner.spef
  write_spef $spef_file
  read_spef $spef_file
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -global_routing
}

# Clock sinks
# Macro clock pins are named by master, because the write clock of the vector
# macro is not a register clock pin in its Liberty.
set macro_clock_pins [dict create $coef_master {clk} $vector_master {rclk wclk}]
set macro_pins {}
dict for {master clock_names} $macro_clock_pins {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    set found [lmap pin [get_pins -of_objects $cell] {
      if {[get_property $pin name] ni $clock_names} { continue }
      set pin
    }]
    if {[llength $found] != [llength $clock_names]} {
      fail "[get_full_name $cell] lacks one of the clock pins $clock_names"
    }
    lappend macro_pins {*}$found
  }
}
# Spare flops have their clock tied and are on no tree
set register_pins {}
set spare_clock_pins 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_property $pin instance] ref_name]
  if {[dict exists $macro_clock_pins $master]} { continue }
  if {[string match spare_c*_flop_* [get_full_name [get_property $pin instance]]]} {
    incr spare_clock_pins
    continue
  }
  lappend register_pins $pin
}
if {[llength $macro_pins] == 0} { fail "no macro clock pins found" }
if {[llength $register_pins] == 0} { fail "no register clock pins found" }

# Insertion delay
# Late arrival of the rising edge, from the clk port to the sink, with the
# late derate of the constraints applied.
set source_arrival [get_property [get_ports clk] arrival_max_rise]
set unclocked {}
proc insertion {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    lappend ::unclocked [get_full_name $pin]
    return {}
  }
  expr {$arrival - $::source_arrival}
}

set register_delays {}
foreach pin $register_pins {
  set delay [insertion $pin]
  if {$delay ne ""} { lappend register_delays [list $delay [get_full_name $pin]] }
}
set macro_delays {}
foreach pin $macro_pins {
  set delay [insertion $pin]
  if {$delay ne ""} { lappend macro_delays [list $delay [get_full_name $pin]] }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] clock pins get no clk arrival, first [lindex $unclocked 0]"
}
if {[llength $register_delays] == 0 || [llength $macro_delays] == 0} { finish }

set register_delays [lsort -real -index 0 $register_delays]
set macro_delays [lsort -real -index 0 $macro_delays]
set all_delays [lsort -real -index 0 [concat $register_delays $macro_delays]]
set register_mean [expr {[tcl::mathop::+ {*}[lmap entry $register_delays { lindex $entry 0 }]] / [llength $register_delays]}]

# Sink table
set table [open $work_dir/clock_${corner}_sinks.tsv w]
puts $table "kind\tinsertion_ps\tpin"
foreach entry $register_delays { puts $table "register\t[format %.1f [lindex $entry 0]]\t[lindex $entry 1]" }
foreach entry $macro_delays { puts $table "macro\t[format %.1f [lindex $entry 0]]\t[lindex $entry 1]" }
close $table

# Summary
proc ps {value} { format %.1f $value }
set earliest [lindex $all_delays 0]
set latest [lindex $all_delays end]
puts "register clock pins [llength $register_delays], macro clock pins [llength $macro_delays], spare flop clock pins left out $spare_clock_pins"
puts "insertion min [ps [lindex $earliest 0]] ps at [lindex $earliest 1]"
puts "insertion max [ps [lindex $latest 0]] ps at [lindex $latest 1]"
puts "register insertion min [ps [lindex $register_delays 0 0]] max [ps [lindex $register_delays end 0]] mean [ps $register_mean] ps"
puts "register skew [ps [expr {[lindex $register_delays end 0] - [lindex $register_delays 0 0]}]] ps"
puts "macro insertion min [ps [lindex $macro_delays 0 0]] max [ps [lindex $macro_delays end 0]] ps"

# Macro lead: mean register arrival minus the macro clock arrival
set leads [lmap entry $macro_delays { expr {$register_mean - [lindex $entry 0]} }]
set lead_mean [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
puts "macro lead min [ps [tcl::mathfunc::min {*}$leads]] mean [ps $lead_mean] max [ps [tcl::mathfunc::max {*}$leads]] ps"
foreach entry $macro_delays {
  puts [format "  %-48s insertion %6.1f lead %6.1f" [lindex $entry 1] [lindex $entry 0] [expr {$register_mean - [lindex $entry 0]}]]
}
puts "latest register clock pins"
foreach entry [lrange [lreverse $register_delays] 0 4] {
  puts [format "  %-48s insertion %6.1f" [lindex $entry 1] [lindex $entry 0]]
}

# The specification's limit holds at the slow corner
if {$corner eq "slow"} {
  if {[lindex $latest 0] > $limit} {
    fail "insertion delay [ps [lindex $latest 0]] ps at [lindex $latest 1] is over the limit of $limit ps"
  } else {
    puts "insertion delay within the limit of $limit ps"
  }
}

finish
