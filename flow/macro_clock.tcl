# Macro clocks ahead of their registers
# Sourced by the clock tree stage after the tree is placed and timed. The
# tree builder balances the macro clock pins with the registers by buffers
# behind each macro clock gate. Those buffers are taken out, so that the gate
# drives its macros directly, and a gate whose macros still come too late is
# hung on a higher tree net through a tap buffer. Arrivals are read at the
# slow corner.

set block [ord::get_db_block]

proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

proc mean_register_arrival {} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} { continue }
    set sum [expr {$sum + [clock_arrival "[$inst getName]/CLK"]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Macro clock pins and the gate behind each
set macro_pins {}
set gates {}
set dropped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $coef_master $vector_master]} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins} { continue }
    set net [$iterm getNet]
    set driver [net_driver $net]
    while {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
      lappend dropped $buffer
      set net [[single_input $buffer] getNet]
      set driver [net_driver $net]
    }
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "no clock gate behind [$inst getName]/[[$iterm getMTerm] getName]"
    }
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
    set gate [$driver getInst]
    lappend macro_pins [list "[$inst getName]/[[$iterm getMTerm] getName]" $gate]
    if {$gate ni $gates} { lappend gates $gate }
  }
}

# Buffers left without a load, the last of a string first
set removed 0
set left [lsort -unique $dropped]
while {[llength $left]} {
  set kept {}
  foreach buffer $left {
    set output ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} {
      lappend kept $buffer
    } else {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
  }
  if {[llength $kept] == [llength $left]} { break }
  set left $kept
}

# Each gate now drives its macros' pins itself
set gate_master [[ord::get_db] findMaster $macro_gate_master]
foreach gate $gates {
  $gate swapMaster $gate_master
}
puts "Macro clocks: [llength $macro_pins] pins on [llength $gates] gates, $removed tree buffers taken out, gates now $macro_gate_master"

proc gate_leads {macro_pins gates} {
  estimate_parasitics -placement
  set registers [mean_register_arrival]
  set leads {}
  foreach gate $gates {
    set least 1e9
    set most -1e9
    foreach entry $macro_pins {
      if {[lindex $entry 1] ne $gate} { continue }
      set lead [expr {$registers - [clock_arrival [lindex $entry 0]]}]
      set least [expr {min($least, $lead)}]
      set most [expr {max($most, $lead)}]
    }
    dict set leads $gate [list $least $most]
  }
  return $leads
}

proc report_leads {leads label} {
  set least 1e9
  set most -1e9
  dict for {gate range} $leads {
    set least [expr {min($least, [lindex $range 0])}]
    set most [expr {max($most, [lindex $range 1])}]
  }
  puts [format "Macro clocks %s: lead %.1f to %.1f ps" $label $least $most]
}

set leads [gate_leads $macro_pins $gates]
report_leads $leads "without the gates' buffers"

# Tree nets that each gate can hang on, from its own leaf net upwards
foreach gate $gates {
  set net [[$gate findITerm CLK] getNet]
  set taps [list $net]
  for {set level 0} {$level < $macro_lead_levels} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { break }
    set net [[single_input [$driver getInst]] getNet]
    # The clock port's own net is no tap, since the port drives the root buffer alone
    if {[net_driver $net] eq ""} { break }
    lappend taps $net
  }
  dict set gate_taps $gate $taps
}

# Hang a gate on one of its tree nets. Above its own leaf net a gate hangs
# behind a tap buffer placed at the net's driver, so that the upper net sees
# one pin and no long wire, and the registers below it keep their arrival.
proc attach_gate {gate level master} {
  set block [ord::get_db_block]
  set clock_pin [$gate findITerm CLK]
  set name [regsub -all {[\[\]\\.]} "[$gate getName]_lead_tap" _]
  set tap [$block findInst $name]
  $clock_pin disconnect
  if {$tap ne "NULL"} {
    set tap_net [$block findNet "${name}_net"]
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $tap_net
  }
  set net [lindex [dict get $::gate_taps $gate] $level]
  if {$master eq ""} {
    $clock_pin connect $net
    return
  }
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $tap setLocation {*}[[[net_driver $net] getInst] getLocation]
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block "${name}_net"]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  $clock_pin connect $tap_net
}

# The level and tap whose lead comes nearest the middle of the window. Taps
# are tried from the fastest, and a level only once the one below it is
# too late with its fastest tap.
proc choose_gate {gate} {
  set target [expr {($::macro_lead_min + $::macro_lead_max) / 2.0}]
  set best {0 ""}
  set best_error 1e9
  set levels [llength [dict get $::gate_taps $gate]]
  for {set level 0} {$level < $levels} {incr level} {
    set masters $::macro_lead_tap_masters
    if {$level == 0} { set masters [concat [list ""] $masters] }
    set late 0
    foreach master $masters {
      attach_gate $gate $level $master
      lassign [dict get [gate_leads $::macro_pins [list $gate]] $gate] least most
      set error [expr {abs(($least + $most) / 2.0 - $target)}]
      if {$error < $best_error} {
        set best [list $level $master]
        set best_error $error
      }
      if {$least < $::macro_lead_min} {
        set late 1
        break
      }
    }
    if {!$late || $best_error <= ($::macro_lead_max - $::macro_lead_min) / 2.0} { break }
  }
  attach_gate $gate {*}$best
  return $best
}

# Two passes, since gates on one tree net shift each other
foreach pass {1 2} {
  set leads [gate_leads $macro_pins $gates]
  foreach gate $gates {
    lassign [dict get $leads $gate] least most
    if {$pass == 2 && $least >= $macro_lead_min && $most <= $macro_lead_max} { continue }
    dict set gate_choice $gate [choose_gate $gate]
  }
}
set moved 0
set delayed 0
dict for {gate choice} $gate_choice {
  lassign $choice level master
  incr moved $level
  if {$master ne ""} { incr delayed }
}
puts "Macro clocks: $moved moves up a level, $delayed tap buffers"
detailed_placement

set leads [gate_leads $macro_pins $gates]
report_leads $leads "final"
dict for {gate range} $leads {
  puts [format "  %-60s lead %.1f to %.1f ps" [$gate getName] {*}$range]
}
