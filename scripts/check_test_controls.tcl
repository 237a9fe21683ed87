# Settling time, hold and shape of the scan_en, scan_mode and bist_mode trees at one corner
source [file join [file dirname [info script]] .. flow route_settings.tcl]

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    puts "check_test_controls: failed ($::failures)"
    exit 1
  }
  puts "check_test_controls: passed"
  exit 0
}

# Inputs
foreach name {CHECK_ODB CHECK_CORNER CHECK_SDC SCAN_SETTLE_NS SCAN_HOLDOFF_NS BIST_SETTLE_NS CHECK_DEPTH_MAX CHECK_INVERTERS_MAX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
    finish
  }
}
set odb_file $::env(CHECK_ODB)
set corner $::env(CHECK_CORNER)
set sdc_file $::env(CHECK_SDC)
set allowance_ns $::env(SCAN_SETTLE_NS)
set holdoff_ns $::env(SCAN_HOLDOFF_NS)
set parasitics [env_or CHECK_PARASITICS extract]
set work_dir [env_or CHECK_WORK build/test-controls]
foreach file [list $odb_file $sdc_file] {
  if {![file exists $file]} {
    fail "$file is missing"
    finish
  }
}
if {$parasitics ni {extract global_route}} {
  fail "CHECK_PARASITICS is $parasitics, not extract or global_route"
  finish
}
if {![string is double -strict $allowance_ns] || $allowance_ns <= 0} {
  fail "settling allowance $allowance_ns ns is no positive number"
  finish
}
set allowance [expr {$allowance_ns * 1000.0}]
if {![string is double -strict $holdoff_ns] || $holdoff_ns < 0} {
  fail "hold-off $holdoff_ns ns is no number of 0 or more"
  finish
}
set holdoff [expr {$holdoff_ns * 1000.0}]
set bist_allowance_ns $::env(BIST_SETTLE_NS)
if {![string is double -strict $bist_allowance_ns] || $bist_allowance_ns <= 0} {
  fail "bist_mode allowance $bist_allowance_ns ns is no positive number"
  finish
}
set bist_register_pattern [env_or CHECK_BIST_REGISTER {bist_mode_taken*}]
set depth_max $::env(CHECK_DEPTH_MAX)
set inverters_max $::env(CHECK_INVERTERS_MAX)
foreach {title value} [list "depth limit" $depth_max "inverter limit" $inverters_max] {
  if {![string is integer -strict $value] || $value < 0} {
    fail "$title $value is no whole number of 0 or more"
    finish
  }
}
file mkdir $work_dir

# One corner a session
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

# Constraints of the mode with the tree propagated
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $sdc_file
set sdc_text [sta::redirect_string_end]
foreach line [split $sdc_text "\n"] {
  if {[regexp {not found|no valid objects} $line]} { fail "constraint matches nothing: $line" }
}
source $platform_dir/setRC.tcl

# Parasitics
set wired_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {[$net getWire] ne "NULL"} { incr wired_nets }
}
puts "corner $corner, constraints $sdc_file, parasitics $parasitics, nets with routed wires $wired_nets"
if {$parasitics eq "extract"} {
  if {$wired_nets == 0} {
    fail "$odb_file has no routed wires to extract (CHECK_PARASITICS=global_route estimates them)"
    finish
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef_file $work_dir/test_controls_$corner.spef
  write_spef $spef_file
  read_spef $spef_file
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -global_routing
}

# Controls made to switch
# The mode holds both pins constant and counts their budget from a register's
# clock pin. Each is released and given an input delay of 0 against clk at its
# pin, so that a slack reads as the time left in the period after a change at
# the clock edge.
set controls {scan_en scan_mode bist_mode}
foreach control $controls {
  if {[llength [get_ports -quiet $control]] != 1} {
    fail "no port $control"
    finish
  }
}
# bist_mode stays held until its own turn below, so that the collars keep
# their functional inputs while the scan controls are timed.
set control_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $control_ports
unset_input_delay -clock clk $control_ports
set_input_delay 0 -clock clk $control_ports
set period [get_property [get_clocks clk] period]
set endpoint_bound [expr {[llength [$block getITerms]] + [llength [$block getBTerms]]}]
set register_data_pins [dict create]
foreach pin [all_registers -edge_triggered -data_pins] { dict set register_data_pins [get_full_name $pin] 1 }

# Load classes
# A load is the first pin past the control's buffers and inverters. The reset
# bypass gates are known by the nets that they drive, which synthesis keeps
# under their RTL names.
# bist_mode selects the collars' inputs through gates that synthesis merged into
# their logic, so its loads are counted as gates and not told apart.
set allowed_classes {scan_en {scan_flop clock_gate} scan_mode {reset_bypass} bist_mode {gate}}
set class_titles {scan_flop "scan flop SE" clock_gate "clock gate SE" reset_bypass "reset bypass" gate gates}
proc load_class {control pin} {
  if {$control eq "bist_mode"} { return gate }
  set cell [get_property $pin instance]
  set master [get_property $cell ref_name]
  set pin_name [get_property $pin lib_pin_name]
  if {[regexp {^SDF} $master] && $pin_name eq "SE"} { return scan_flop }
  if {[regexp {^ICG} $master] && $pin_name eq "SE"} { return clock_gate }
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {[llength $net] && [get_full_name $net] in {u_sync.pin_reset_n u_sync.synced_reset_n}} {
      return reset_bypass
    }
  }
  # Repair may merge a bypass gate into a copy of the reset logic, so that it drives
  # a net of its own. Such a gate counts as reset bypass when every register input
  # that it reaches is also reached from the synchronizer's last stage.
  set reached [flow_endpoints_reached $pin]
  if {[llength $reached]} {
    foreach endpoint $reached {
      if {![dict exists $::reset_reach [get_full_name $endpoint]]} { return unknown }
    }
    return reset_bypass
  }
  return unknown
}

# Register inputs that the synchronized reset reaches
set reset_source [env_or CHECK_RESET_SOURCE {u_sync.stages[1]}]
set reset_reach [dict create]
set reset_cells [get_cells -quiet "${reset_source}*"]
if {[llength $reset_cells] != 1} {
  fail "no single register $reset_source for the synchronized reset"
  finish
}
foreach endpoint [flow_endpoints_reached [get_pins -of_objects $reset_cells -filter "direction == output"]] {
  dict set reset_reach [get_full_name $endpoint] 1
}
puts "reset: [dict size $reset_reach] register inputs reached from [get_full_name $reset_cells]"

# Time of a pin property, empty where the pin is not timed
proc timed {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} { return {} }
  return $value
}

proc ps {value} { format %.1f $value }

set table [open $work_dir/test_controls_$corner.tsv w]
puts $table "control\tclass\tlatest_ps\tearliest_ps\tsetup_slack_ps\thold_slack_ps\tload"
set rows {}

foreach control $controls {
  # bist_mode is released here, after the scan controls have been timed. It is
  # a functional input with the south edge's budget, counted like every port
  # budget from the mean clock arrival at the registers, and it goes to one
  # register beside its pin. Its change is placed at that reference, so that
  # the slack reads as the time left for the budget.
  set root_net {}
  if {$control eq "bist_mode"} {
    set bist_port [get_ports bist_mode]
    unset_case_analysis $bist_port
    unset_input_delay -clock clk $bist_port
    set_input_delay {*}[at_mean_arrival clk] 0 $bist_port
    set registers [get_cells -quiet $bist_register_pattern]
    if {[llength $registers] != 1} {
      fail "[llength $registers] cells match $bist_register_pattern, not one register for bist_mode"
      continue
    }
    set register_outputs [get_pins -of_objects $registers -filter "direction == output"]
    set root_net [get_nets -of_objects $register_outputs]
    # The pin reaches its register alone, through the buffers that repair put in for hold
    set net [get_nets -of_objects $bist_port]
    while 1 {
      set port_loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $port_loads] != 1} { break }
      set cell [get_property $port_loads instance]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {![$lib_cell is_buffer]} { break }
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
    if {[llength $port_loads] != 1 || [get_full_name [get_property $port_loads instance]] ne [get_full_name $registers]} {
      fail "bist_mode reaches [llength $port_loads] pins past its buffers, not its register alone"
    }
    puts "register bist_mode: [get_full_name $registers], tree below [get_full_name $root_net]"
  }

  # Tree walk
  # Each buffer or inverter is one level below the one that drives it. An
  # inverter is a complement stage when it is the only one on every path
  # through it, and the logic needs the control's complement there. Any
  # other inverter stands in for a buffer.
  set port_net [get_nets -of_objects [get_ports $control]]
  if {$root_net ne ""} { set port_net $root_net }
  set level 0
  set loads {}
  set parent [dict create]
  set inverting [dict create]
  set level_cells [dict create]
  set nets [list [list $port_net {}]]
  while {[llength $nets]} {
    incr level
    set next_nets {}
    foreach entry $nets {
      lassign $entry net driver
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        # The scan chain joins at the register's output
        if {$net eq $root_net && [get_property $pin lib_pin_name] eq "SI"} { continue }
        set cell [get_property $pin instance]
        set lib_cell [get_lib_cells -of_objects $cell]
        if {[$lib_cell is_buffer] || [$lib_cell is_inverter]} {
          set name [get_full_name $cell]
          dict set parent $name $driver
          dict set inverting $name [$lib_cell is_inverter]
          dict lappend level_cells $level $cell
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            set output_net [get_nets -quiet -of_objects $output]
            if {[llength $output_net]} { lappend next_nets [list $output_net $name] }
          }
        } else {
          lappend loads [list $pin $level]
        }
      }
    }
    set nets $next_nets
  }
  set tree_cells [dict size $parent]
  set depth [expr {[tcl::mathfunc::max 0 {*}[lmap entry $loads { lindex $entry 1 }]] - 1}]

  # Inverters by kind
  set below [dict create]
  dict for {name inverter} $inverting {
    if {!$inverter} { continue }
    for {set up [dict get $parent $name]} {$up ne ""} {set up [dict get $parent $up]} { dict set below $up 1 }
  }
  set complements 0
  set stand_ins 0
  dict for {name inverter} $inverting {
    if {!$inverter} { continue }
    set above 0
    for {set up [dict get $parent $name]} {$up ne ""} {set up [dict get $parent $up]} {
      incr above [dict get $inverting $up]
    }
    if {$above == 0 && ![dict exists $below $name]} { incr complements } else { incr stand_ins }
  }

  # Levels: cells, fanout, routed wire, latest arrival and worst slew at what they drive
  set port_wire [[sta::sta_to_db_net $port_net] getWire]
  set tree_wire [expr {$port_wire eq "NULL" ? 0 : [$port_wire getLength]}]
  dict for {number cells} $level_cells {
    set masters [dict create]
    set fanouts {}
    set wire 0
    set latest_out {}
    set worst_slew 0.0
    foreach cell $cells {
      dict incr masters [get_property $cell ref_name]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set net [get_nets -quiet -of_objects $output]
      set driven [expr {[llength $net] ? [get_pins -quiet -of_objects $net -filter "direction == input"] : {}}]
      lappend fanouts [llength $driven]
      if {[llength $net]} {
        set db_wire [[sta::sta_to_db_net $net] getWire]
        if {$db_wire ne "NULL"} { incr wire [$db_wire getLength] }
      }
      foreach property {arrival_max_rise arrival_max_fall} {
        set value [timed $output $property]
        if {$value ne "" && ($latest_out eq "" || $value > $latest_out)} { set latest_out $value }
      }
      foreach pin $driven {
        foreach property {slew_max_rise slew_max_fall} {
          set value [timed $pin $property]
          if {$value ne "" && $value > $worst_slew} { set worst_slew $value }
        }
      }
    }
    incr tree_wire $wire
    set type_text [join [lmap master [lsort [dict keys $masters]] { format "%s x%d" $master [dict get $masters $master] }] ", "]
    set mean [expr {double([::tcl::mathop::+ {*}$fanouts]) / [llength $fanouts]}]
    puts [format "level %-9s %2d: %4d cells, fanout %d to %d (mean %.1f), wire %.1f um, latest output %s ps, worst slew %s ps, %s" \
        $control $number [llength $cells] [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts] $mean \
        [expr {$wire / 1000.0}] [expr {$latest_out eq "" ? "untimed" : [ps $latest_out]}] [ps $worst_slew] $type_text]
  }
  set inverter_count [expr {$complements + $stand_ins}]
  puts [format "shape %-9s %d cells, %d deep, %d inverters (%d complement, %d in place of buffers), %d loads, wire %.1f um" \
      $control $tree_cells $depth $inverter_count $complements $stand_ins [llength $loads] [expr {$tree_wire / 1000.0}]]
  if {$depth > $depth_max} {
    fail "$control is $depth levels deep, over the limit of $depth_max"
  }
  if {$stand_ins > $inverters_max} {
    fail "$control has $stand_ins inverters in place of buffers, over the limit of $inverters_max"
  }
  if {[llength $loads] == 0} {
    fail "$control reaches no loads"
    continue
  }

  # Arrival and slack at each load
  set counts [dict create]
  set latest {}
  set earliest {}
  set untimed 0
  set strangers 0
  foreach entry $loads {
    lassign $entry pin depth
    set name [get_full_name $pin]
    set class [load_class $control $pin]
    dict incr counts $class
    if {$class ni [dict get $allowed_classes $control] && [incr strangers] == 1} {
      fail "$control load $name ([get_property [get_property $pin instance] ref_name]) is of no class known for it"
    }
    set late [lmap property {arrival_max_rise arrival_max_fall} { timed $pin $property }]
    set early [lmap property {arrival_min_rise arrival_min_fall} { timed $pin $property }]
    set setup [timed $pin slack_max]
    set hold [timed $pin slack_min]
    if {"" in [concat $late $early] || $setup eq "" || $hold eq ""} {
      if {[incr untimed] == 1} { fail "$control load $name is unconstrained" }
      continue
    }
    set late [tcl::mathfunc::max {*}$late]
    set early [tcl::mathfunc::min {*}$early]
    puts $table "$control\t$class\t[ps $late]\t[ps $early]\t[ps $setup]\t[ps $hold]\t$name"
    if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late $name $depth] }
    if {$earliest eq "" || $early < [lindex $earliest 0]} { set earliest [list $early $name] }
  }
  if {$strangers > 1} { fail "$control has $strangers loads of no class known for it in all" }
  if {$untimed > 1} { fail "$control has $untimed unconstrained loads in all" }
  if {$latest eq ""} { continue }

  # Worst paths from the port
  # Past the reset bypass the worst paths end at the registers, not at the
  # loads, so the figures are taken from whole paths.
  set setup_paths [find_timing_paths -from [get_ports $control] -path_delay max]
  set hold_paths [find_timing_paths -from [get_ports $control] -path_delay min]
  if {[llength $setup_paths] == 0 || [llength $hold_paths] == 0} {
    fail "$control starts no constrained path"
    continue
  }
  set setup_path [lindex $setup_paths 0]
  set hold_path [lindex $hold_paths 0]
  set setup_slack [get_property $setup_path slack]
  set hold_slack [get_property $hold_path slack]
  set settle [expr {$period - $setup_slack}]

  set load_text [join [lmap class [dict keys $counts] {
    set title [expr {[dict exists $class_titles $class] ? [dict get $class_titles $class] : $class}]
    format "%d %s" [dict get $counts $class] $title
  }] ", "]
  lappend rows [format "%-10s %-6s %-38s %8s %8s %8s %8s" $control $corner $load_text \
      [ps [lindex $latest 0]] [ps [lindex $earliest 0]] [ps $settle] [ps $hold_slack]]
  puts "tree $control: $tree_cells buffers and inverters, farthest load [lindex $latest 1] at [ps [lindex $latest 0]] ps behind [expr {[lindex $latest 2] - 1}] of them"
  puts "settle $control: set by [get_full_name [get_property $setup_path endpoint]] (arrival [ps [get_property $setup_path arrival]] ps, slack [ps $setup_slack] ps)"
  puts "hold $control: least slack at [get_full_name [get_property $hold_path endpoint]] (arrival [ps [get_property $hold_path arrival]] ps, slack [ps $hold_slack] ps)"

  # Reset bypass
  # One path to each endpoint, so that the longest arrival is found whatever
  # the clock latency at its register.
  if {[dict exists $counts reset_bypass]} {
    set bypass_paths [find_timing_paths -from [get_ports $control] -path_delay max \
        -group_path_count $endpoint_bound -endpoint_path_count 1]
    set longest {}
    set registers 0
    foreach path $bypass_paths {
      set endpoint [get_property $path endpoint]
      if {![dict exists $register_data_pins [get_full_name $endpoint]]} {
        fail "$control reaches [get_full_name $endpoint] past the reset bypass, which is no register data pin"
        continue
      }
      incr registers
      set arrival [get_property $path arrival]
      if {$longest eq "" || $arrival > [lindex $longest 0]} { set longest [list $arrival [get_full_name $endpoint]] }
    }
    if {$registers == 0} {
      fail "$control reaches no register past the reset bypass"
    } else {
      puts "reset bypass $control: $registers registers, longest path [ps [lindex $longest 0]] ps to [lindex $longest 1]"
    }
  }

  # bist_mode is held to what its budget leaves of the period, and to its
  # minimum external delay of 0
  if {$control eq "bist_mode"} {
    set limit [expr {$bist_allowance_ns * 1000.0}]
    set limit_text "$bist_allowance_ns ns"
    set wait_limit 0.0
    set wait_text "0 ns"
  } else {
    set limit $allowance
    set limit_text "$allowance_ns ns"
    set wait_limit $holdoff
    set wait_text "$holdoff_ns ns"
  }
  if {$settle > $limit} {
    fail "$control settles in [ps $settle] ps at the $corner corner, over the allowance of $limit_text"
  }
  # A negative hold slack is the time that the control must wait after the edge
  if {-$hold_slack > $wait_limit} {
    fail "$control needs [ps [expr {-$hold_slack}]] ps after the edge at the $corner corner, over the hold-off of $wait_text"
  }
}
close $table

# Summary
puts [format "%-10s %-6s %-38s %8s %8s %8s %8s" control corner loads latest earliest settle hold]
foreach row $rows { puts $row }
puts "times in ps, settle against the [format %.0f $period] ps period, allowance $allowance_ns ns, hold-off $holdoff_ns ns; bist_mode from the mean clock arrival, allowance $bist_allowance_ns ns, hold-off 0"

finish
