# Placed or routed design against the flow's rules: constraints, placement, supplies,
# routing, router DRC and slack. Run by openroad with CHECK_DEF (the DEF to judge),
# CHECK_PENDING (the pending list) and, for a routed design, CHECK_DRC set.
source [file join [file dirname [info script]] .. flow route_settings.tcl]

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

foreach name {CHECK_DEF CHECK_PENDING} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL $name is not set or names no file"
    exit 1
  }
}

set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [expr {$corner eq "fast" ? $fast_libs : $slow_libs}] $macro_libs] { read_liberty $lib }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Constraints that match nothing
proc read_constraints {} {
  sta::redirect_string_begin
  read_sdc $::func_sdc_file
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {not found|no valid objects} $line]} { fail "constraint matches nothing: $line" }
  }
}
read_constraints
source $platform_dir/setRC.tcl

# Constraints
# check_setup also lists the first synchronizer flop, whose only path is the reset
# pin's set_max_delay. An endpoint counts as constrained when a max path to it exists.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set setup_text [sta::redirect_string_end]
set listed {}
foreach line [split $setup_text "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    set section $heading
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> item]} {
    lappend listed [list $section $item]
  } elseif {[string trim $line] ne ""} {
    fail "check_setup line not understood: $line"
  }
}
set unconstrained 0
set spare_clocks 0
foreach entry $listed {
  lassign $entry section item
  if {[string match "*unconstrained endpoint*" $section]} {
    set pin [get_pins -quiet $item]
    if {$pin eq ""} { set pin [get_ports -quiet $item] }
    set paths {}
    if {$pin ne ""} { set paths [find_timing_paths -to $pin -path_delay max -unique_paths_to_endpoint] }
    if {[llength $paths] && [get_property [lindex $paths 0] slack] ne "INF"} {
      puts "note: $item is timed by a path exception alone"
      continue
    }
    fail "unconstrained endpoint $item"
    incr unconstrained
  } elseif {[string match "*missing set_input_delay*" $section]} {
    continue
  } elseif {[string match "*unclocked register*" $section] && [regexp {^spare_c\d+_flop_\d+/CLK$} $item]} {
    # Spare flops have their clock tied; the spare check holds them to that
    incr spare_clocks
  } else {
    fail "check_setup: $section $item"
  }
}
if {[llength $listed] == 0 && [string trim $setup_text] ne ""} {
  fail "check_setup printed nothing that could be read"
}
puts "endpoints without a constraint: $unconstrained"
puts "note: $spare_clocks spare flop clock pins are unclocked, since they are tied"

# Placement
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  lappend macros $inst
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "macro $name is not placed ([$inst getPlacementStatus])"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "macros placed: [llength $macros]"

# Supplies
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { continue }
    incr supply_pins
    if {[$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  if {[llength [$net getBTerms]] == 0} { fail "supply net [$net getName] has no pin" }
  if {[llength [$net getSWires]] == 0} { fail "supply net [$net getName] has no wires" }
}
puts "supply pins connected: $supply_pins"

# Routing
# Judged once any signal net carries a wire; the placed design has none yet.
set routed 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {[$net getWire] ne "NULL"} {
    incr routed
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend unrouted [$net getName]
  }
}
if {$routed == 0} {
  puts "note: no signal net is routed yet, so unrouted nets are not judged"
} else {
  foreach name [lrange $unrouted 0 19] { fail "unrouted net $name" }
  if {[llength $unrouted] > 20} { fail "[expr {[llength $unrouted] - 20}] more unrouted nets" }
  puts "signal nets routed: $routed, unrouted: [llength $unrouted]"
}

# Router DRC
# CHECK_DRC names the router's violation report of the last routing step; a
# routed design without one fails.
if {$routed > 0} {
  if {![info exists ::env(CHECK_DRC)] || ![file exists $::env(CHECK_DRC)]} {
    fail "the design is routed but CHECK_DRC names no router violation report"
  } else {
    set report [open $::env(CHECK_DRC)]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    if {$markers > 0} { fail "$markers router DRC violations in $::env(CHECK_DRC)" }
    puts "router DRC violations: $markers"
  }
}

# Slack
# The slow corner judges setup and the fast corner hold (CHECK_CORNER, default
# slow). Routed designs are extracted, placed ones estimated. Negative slack is
# allowed only while the pending list holds the project key STAGE_CHECK_slack
# (such as routed_hold_slack) with its figure in ps.
if {$routed > 0} {
  set stage routed
  set ::clock_tree_built 1
  read_constraints
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file join [file dirname $::env(CHECK_DEF)] check_flow_$corner.spef]
  write_spef $spef
  read_spef $spef
} else {
  set stage placed
  estimate_parasitics -placement
}
if {$corner eq "slow"} {
  set check setup
  set slack [sta::worst_slack -max]
} else {
  set check hold
  set slack [sta::worst_slack -min]
}
set key ${stage}_${check}_slack
puts [format "%s %s slack: %.2f ps" $stage $check $slack]
set pending_row ""
set pending_file [open $::env(CHECK_PENDING)]
foreach line [split [read $pending_file] "\n"] {
  if {[lindex [split [string trim $line]] 0] eq $key} { set pending_row $line }
}
close $pending_file
if {$pending_row eq ""} {
  if {$slack < 0} { fail [format "negative %s %s slack %.2f ps, not listed as pending" $stage $check $slack] }
} elseif {![regexp {(-?[0-9.]+) ps} $pending_row -> listed_slack]} {
  fail "the pending row $key gives no figure in ps"
} elseif {$slack >= 0} {
  fail "$stage $check slack is met, so the pending row $key must go"
} else {
  puts [format "open: %s %s slack %.2f ps, listed as pending at %s ps" $stage $check $slack $listed_slack]
}

if {$failures} {
  puts "check_flow: $failures failed"
  exit 1
}
puts "check_flow: passed"
