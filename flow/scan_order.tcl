# Scan chains ordered by clock-gate domain, latest-clocked domain first
# Sourced by the clock tree stage once the tree is placed. A hop between two
# clock-gate domains loses the common path of its two clocks, and on release
# 1.7 such hops carried 515 of the 540 hold buffers on scan hops. Each chain
# keeps its flops and walks every domain once, from the latest mean arrival
# to the earliest, so that a hop that must cross goes into an earlier clock.

set block [ord::get_db_block]

proc scan_leaf_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc scan_centre {inst} {
  if {![info exists ::scan_centres($inst)]} {
    set box [$inst getBBox]
    set ::scan_centres($inst) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $::scan_centres($inst)
}

proc scan_distance {inst here} {
  lassign [scan_centre $inst] x y
  return [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}

proc scan_single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
  }
  if {[llength $inputs] == 1} { return [lindex $inputs 0] }
  return ""
}

# The clock gate that a flop's clock comes through, or for a flop without
# one the tree buffer scan_root_domain_depth levels below the clk port
proc scan_domain {inst} {
  set net [scan_leaf_net $inst]
  set path {}
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      if {![llength $path]} { return clk }
      set path [lreverse $path]
      return [[lindex $path [expr {min($::scan_root_domain_depth, [llength $path]) - 1}]] getName]
    }
    set driver [scan_driver $net]
    if {$driver eq ""} { error "clock net [$net getName] has no driver" }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} { return [$cell getName] }
    lappend path $cell
    set input [scan_single_input $cell]
    if {$input eq ""} { error "clock of [$inst getName] passes [$cell getName], neither a buffer nor a clock gate" }
    set net [$input getNet]
  }
  error "clock of [$inst getName] is more than 40 cells deep"
}

# Fast-corner arrival of the tree as built, midway between early and late
proc scan_arrival {inst} {
  set pin [get_pins [$inst getName]/CLK]
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no fast-corner clk arrival at [$inst getName]/CLK: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

# The input pin or port that takes a chain's output towards scan_out, and the
# last flop. Repair may have buffered the last flop's QN for its functional
# loads as well, so the walk back from the port stops at the first net that
# also feeds another pin, and only the part of the path that serves scan_out
# alone moves to the new last flop.
proc scan_out_load {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set load $bterm
  set moved ""
  set net [$bterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq ""} { error "$port is not driven" }
    if {$moved eq "" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 2} { set moved $load }
    set cell [$driver getInst]
    if {[string match SDFH* [[$cell getMaster] getName]]} {
      if {$moved eq ""} { set moved $load }
      return [list $moved $cell]
    }
    set load [scan_single_input $cell]
    if {$load eq ""} { error "$port is driven through [$cell getName], no buffer" }
    set net [$load getNet]
  }
  error "$port is more than 20 cells from a flop"
}

# Cells that drove only a scan input of the old order, and the cells feeding them
proc scan_remove_dangling {nets} {
  set removed 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]]} { continue }
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads || $driver eq "" || [[$driver getMaster] getType] ne "CORE"} { continue }
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
      }
      if {[llength $inputs] != 1 || [string match SDFH* [[$driver getMaster] getName]]} { continue }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      lappend next [lindex $inputs 0]
      incr removed
    }
    set nets $next
  }
  return $removed
}

# Flops of one domain from an entry flop: each leaf group walked to its end,
# the next group the one whose nearest flop is closest
proc scan_walk_domain {insts entry} {
  set groups {}
  foreach inst $insts {
    if {$inst ne $entry} { dict lappend groups [[scan_leaf_net $inst] getName] $inst }
  }
  set order [list $entry]
  set here [scan_centre $entry]
  set net [[scan_leaf_net $entry] getName]
  while {1} {
    if {[dict exists $groups $net]} {
      set left [dict get $groups $net]
      dict unset groups $net
      while {[llength $left]} {
        set best 0
        set best_distance -1
        for {set i 0} {$i < [llength $left]} {incr i} {
          set distance [scan_distance [lindex $left $i] $here]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
        }
        set inst [lindex $left $best]
        lappend order $inst
        set here [scan_centre $inst]
        set left [lreplace $left $best $best]
      }
    }
    if {![dict size $groups]} { break }
    set best_distance -1
    dict for {name members} $groups {
      foreach inst $members {
        set distance [scan_distance $inst $here]
        if {$best_distance < 0 || $distance < $best_distance} {
          set net $name
          set best_distance $distance
        }
      }
    }
  }
  return $order
}

# Scan input from one flop onto the net that already drives the next flop's D
proc scan_joined {from to} {
  expr {[[$from findITerm QN] getNet] eq [[$to findITerm D] getNet]}
}

# The domain's entry: its earliest-clocked flop within reach of the nearest one
proc scan_entry {insts here} {
  set nearest -1
  foreach inst $insts {
    set distance [scan_distance $inst $here]
    if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
  }
  set reach [expr {$nearest + $::scan_entry_reach * $::scan_dbu}]
  set entry ""
  foreach inst $insts {
    if {[scan_distance $inst $here] > $reach} { continue }
    if {$entry eq "" || $::scan_arrivals($inst) < $::scan_arrivals($entry)} { set entry $inst }
  }
  return $entry
}

# Chains as stitched
set chain_file [open $build_dir/scan_chains.txt]
set chains {}
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+) length (\d+) output (\S+)$} $line -> chain in_port out_port length polarity]} {
    lappend chains [list $chain $in_port $out_port $polarity]
    dict set members $chain {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set inst [$block findInst [string map {\\ ""} $name]]
    if {$inst eq "NULL"} { error "scan flop $name is not in the design" }
    dict lappend members $chain $inst
  } else {
    error "scan chain line not understood: $line"
  }
}
close $chain_file

# Clock arrivals and domains of the built tree
set_propagated_clock [get_clocks clk]
estimate_parasitics -placement
dict for {chain insts} $members {
  foreach inst $insts {
    set scan_arrivals($inst) [scan_arrival $inst]
    set scan_domains($inst) [scan_domain $inst]
  }
}
set first_stage [reset_first_stage $block]
set scan_dbu [$block getDefUnits]

set report [open $build_dir/scan_order.txt w]
set rewired 0
set old_nets {}
foreach kind {before after} {
  set hops_$kind 0
  set crossings_$kind 0
  set rising_$kind 0
  set length_$kind 0.0
}
set forced {}
set joined_swaps 0
foreach entry $chains {
  lassign $entry chain in_port out_port polarity
  set walk [dict get $members $chain]

  # Domains and their mean arrival in this chain
  set domains {}
  foreach inst $walk { dict lappend domains $scan_domains($inst) $inst }
  dict for {domain insts} $domains {
    set total 0.0
    foreach inst $insts { set total [expr {$total + $scan_arrivals($inst)}] }
    set mean($domain) [expr {$total / [llength $insts]}]
  }

  # Latest domain first; among those about as late, the nearest
  set in_bterm [$block findBTerm $in_port]
  set here [lrange [$in_bterm getFirstPinLocation] 1 2]
  set order {}
  while {[dict size $domains]} {
    set latest [tcl::mathfunc::max {*}[lmap domain [dict keys $domains] { set mean($domain) }]]
    set next ""
    set best_distance -1
    dict for {domain insts} $domains {
      if {$mean($domain) < $latest - $scan_arrival_tie} { continue }
      foreach inst $insts {
        set distance [scan_distance $inst $here]
        if {$best_distance < 0 || $distance < $best_distance} {
          set next $domain
          set best_distance $distance
        }
      }
    }
    set insts [dict get $domains $next]
    dict unset domains $next
    lappend order {*}[scan_walk_domain $insts [scan_entry $insts $here]]
    set here [scan_centre [lindex $order end]]
  }

  # No chain may end on the synchronizer's first stage
  if {[lsearch -exact $first_stage [[lindex $order end] getName]] >= 0} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    set from [lindex $order end-1]
    set to [lindex $order end]
    if {$scan_domains($from) ne $scan_domains($to) && $mean($scan_domains($from)) < $mean($scan_domains($to))} {
      lappend forced "chain $chain: [$from getName] -> [$to getName], since the chain may not end on the synchronizer's first stage"
    }
  }

  # A flop whose D already takes the QN of the flop before it would get D and
  # SI on one net, a gate input pair that the timing models join. It swaps
  # places with a later flop of the chain.
  for {set i 1} {$i < [llength $order]} {incr i} {
    if {![scan_joined [lindex $order [expr {$i - 1}]] [lindex $order $i]]} { continue }
    set swapped 0
    for {set j [expr {$i + 1}]} {$j < [llength $order] - 1 && $j <= $i + 8} {incr j} {
      set trial [lreplace $order $i $i [lindex $order $j]]
      set trial [lreplace $trial $j $j [lindex $order $i]]
      set clean 1
      foreach k [list $i [expr {$i + 1}] $j [expr {$j + 1}]] {
        if {$k < [llength $trial] && [scan_joined [lindex $trial [expr {$k - 1}]] [lindex $trial $k]]} { set clean 0 }
      }
      if {$clean} {
        set order $trial
        set swapped 1
        incr joined_swaps
        break
      }
    }
    if {!$swapped} { error "scan order: no swap keeps [[lindex $order $i] getName] off the net of its D pin" }
  }

  # Hops, domain crossings, crossings into a later domain and length, old and new
  foreach {list kind} [list $walk before $order after] {
    for {set i 1} {$i < [llength $list]} {incr i} {
      set from [lindex $list [expr {$i - 1}]]
      set to [lindex $list $i]
      set length_$kind [expr {[set length_$kind] + [scan_distance $from [scan_centre $to]] / double($scan_dbu)}]
      if {[scan_leaf_net $from] ne [scan_leaf_net $to]} { incr hops_$kind }
      if {$scan_domains($from) ne $scan_domains($to)} {
        incr crossings_$kind
        if {$mean($scan_domains($from)) < $mean($scan_domains($to))} { incr rising_$kind }
      }
    }
  }

  # Rewiring: the chain's scan-in net onto the new first flop, each scan
  # input onto the output of the flop before it, and the scan-out load onto
  # the new last flop
  set in_net [[[lindex $walk 0] findITerm SI] getNet]
  lassign [scan_out_load $out_port] out_load out_flop
  if {$out_flop ne [lindex $walk end]} { error "$out_port is not driven by the chain's last flop" }
  for {set i 0} {$i < [llength $order]} {incr i} {
    if {$i == 0} {
      set previous $in_net
    } else {
      set previous [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
    }
    set si [[lindex $order $i] findITerm SI]
    set old [$si getNet]
    if {$old eq $previous} { continue }
    $si disconnect
    $si connect $previous
    lappend old_nets $old
    incr rewired
  }
  set last_net [[[lindex $order end] findITerm QN] getNet]
  if {[$out_load getNet] ne $last_net} {
    $out_load disconnect
    $out_load connect $last_net
  }

  puts $report "chain $chain $in_port $out_port length [llength $order] output $polarity"
  foreach inst $order { puts $report "  [$inst getName]" }
}
close $report

set removed [scan_remove_dangling [lsort -unique $old_nets]]
puts "Scan order: $rewired scan inputs moved, $removed dangling cells removed"
puts [format "Scan order: hops across leaf nets %d before, %d after; across clock domains %d before, %d after; into a later domain %d before, %d after, each by at most %.1f ps" \
  $hops_before $hops_after $crossings_before $crossings_after $rising_before $rising_after $scan_arrival_tie]
puts [format "Scan order: hop length %.0f um before, %.0f um after" $length_before $length_after]
puts "Scan order: [llength $forced] crossings into a later domain kept, $joined_swaps flops swapped off their D pin's net"
foreach line $forced { puts "  $line" }
