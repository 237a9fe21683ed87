# Scan chains walked one leaf clock net at a time
# Sourced by the clock tree stage once the tree is placed. A hop between two
# leaf nets launches on one branch and captures on another, and every such
# hop of the placement-order chains needed hold buffers, while no hop inside
# one leaf net did. Each chain keeps its flops, its first flop and its last
# flop, so the scan ports and the synchronizer rule stay as stitched.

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

set dbu [$block getDefUnits]
set report [open $build_dir/scan_order.txt w]
set rewired 0
set old_nets {}
set hops_before 0
set hops_after 0
set length_before 0.0
set length_after 0.0
foreach entry $chains {
  lassign $entry chain in_port out_port polarity
  set walk [dict get $members $chain]

  # Leaf groups, each walked to its end before the next
  set groups {}
  foreach inst [lrange $walk 1 end-1] {
    dict lappend groups [[scan_leaf_net $inst] getName] $inst
  }

  # The next group is the one whose nearest flop is closest, and inside a
  # group the nearest flop comes next
  set order [list [lindex $walk 0]]
  set here [scan_centre [lindex $walk 0]]
  while {[dict size $groups]} {
    set best_net ""
    set best_distance -1
    dict for {net insts} $groups {
      foreach inst $insts {
        lassign [scan_centre $inst] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best_net $net
          set best_distance $distance
        }
      }
    }
    set left [dict get $groups $best_net]
    dict unset groups $best_net
    while {[llength $left]} {
      set best 0
      set best_distance -1
      for {set i 0} {$i < [llength $left]} {incr i} {
        lassign [scan_centre [lindex $left $i]] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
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
  lappend order [lindex $walk end]

  # Hop counts and lengths, old and new
  foreach {list kind} [list $walk before $order after] {
    for {set i 1} {$i < [llength $list]} {incr i} {
      set from [lindex $list [expr {$i - 1}]]
      set to [lindex $list $i]
      lassign [scan_centre $from] x1 y1
      lassign [scan_centre $to] x2 y2
      set length_$kind [expr {[set length_$kind] + (abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}]
      if {[scan_leaf_net $from] ne [scan_leaf_net $to]} { incr hops_$kind }
    }
  }

  # Each scan input onto the output of the flop before it
  for {set i 1} {$i < [llength $order] - 1} {incr i} {
    set previous [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
    set si [[lindex $order $i] findITerm SI]
    set old [$si getNet]
    if {$old eq $previous} { continue }
    $si disconnect
    $si connect $previous
    lappend old_nets $old
    incr rewired
  }
  set last [lindex $order end]
  set si [$last findITerm SI]
  set previous [[[lindex $order end-1] findITerm QN] getNet]
  if {[$si getNet] ne $previous} {
    lappend old_nets [$si getNet]
    $si disconnect
    $si connect $previous
    incr rewired
  }

  puts $report "chain $chain $in_port $out_port length [llength $order] output $polarity"
  foreach inst $order { puts $report "  [$inst getName]" }
}
close $report

set removed [scan_remove_dangling [lsort -unique $old_nets]]
puts "Scan order: $rewired scan inputs moved, $removed dangling cells removed"
puts [format "Scan order: hops across leaf nets %d before, %d after; hop length %.0f um before, %.0f um after" \
  $hops_before $hops_after $length_before $length_after]
