# Scan stitch: chains in placement order from scan_in[i] to scan_out[i]
source [file join [file dirname [info script]] settings.tcl]

load_stage place_global
set block [ord::get_db_block]

proc single_input_cell {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} { continue }
    if {[$iterm isInputSignal]} { lappend inputs $iterm } else { lappend outputs $iterm }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [list [lindex $inputs 0] [lindex $outputs 0]]
  }
  return {}
}

# Spare flops stay off the chains
proc is_scan_flop {inst} {
  return [expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

set first_stage [reset_first_stage $block]
puts "Synchronizer first stage: $first_stage"

# Flops by location
set flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} { continue }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

# Chains west to east, in the order of their ports along the south edge
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bterm [$block findBTerm "${scan_in_port}\[$chain\]"]
  if {$bterm eq "NULL"} { error "no port ${scan_in_port}\[$chain\]" }
  lappend chains [list $chain [lindex [$bterm getFirstPinLocation] 1]]
}
set chains [lsort -integer -index 1 $chains]

# Within a chain, an even number of columns walked up and down, so that it
# starts and ends near the south edge
set dbu [$block getDefUnits]
set order {}
for {set band 0} {$band < $scan_chain_count} {incr band} {
  set first [expr {$band * $total / $scan_chain_count}]
  set last [expr {($band + 1) * $total / $scan_chain_count - 1}]
  set members [lrange $flops $first $last]
  set width [expr {([lindex $members end 1] - [lindex $members 0 1]) / double($dbu)}]
  set columns [expr {max(2, 2 * int(round($width / (2 * $scan_column_width))))}]
  set size [llength $members]
  set walk {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $members [expr {$column * $size / $columns}] [expr {($column + 1) * $size / $columns - 1}]]
    if {$column % 2} {
      set part [lsort -integer -decreasing -index 2 $part]
    } else {
      set part [lsort -integer -index 2 $part]
    }
    foreach entry $part { lappend walk [lindex $entry 0] }
  }
  if {[lsearch -exact $first_stage [[lindex $walk end] getName]] >= 0} {
    set walk [concat [lrange $walk 0 end-2] [lindex $walk end] [lindex $walk end-1]]
  }
  dict set order [lindex $chains $band 0] $walk
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Wiring
set tie_net [$block findNet scan_si_tie]
set report [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set walk [dict get $order $chain]
  set in_bterm [$block findBTerm "${scan_in_port}\[$chain\]"]
  set previous [$in_bterm getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "${scan_in_port}\[$chain\]"]
    $in_bterm connect $previous
  }
  foreach inst $walk {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
  }

  # The port's constant driver gives way to the last flop
  set out_bterm [$block findBTerm "${scan_out_port}\[$chain\]"]
  set out_net [$out_bterm getNet]
  set driver {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set polarity QN
  if {$driver ne "" && [set pair [single_input_cell $driver]] ne ""} {
    set input [lindex $pair 0]
    set constant [$input getNet]
    $input disconnect
    $input connect $previous
    if {[string match INV* [[$driver getMaster] getName]]} { set polarity Q }
  } else {
    set constant $out_net
    $out_bterm disconnect
    $out_bterm connect $previous
  }
  if {$constant ne "NULL"} {
    set loads 0
    foreach iterm [$constant getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$constant getBTerms]] == 0} {
      foreach iterm [$constant getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $constant
    }
  }

  puts $report "chain $chain ${scan_in_port}\[$chain\] ${scan_out_port}\[$chain\] length [llength $walk] output $polarity"
  foreach inst $walk { puts $report "  [$inst getName]" }
  puts "Chain $chain: [llength $walk] flops"
}
close $report

# Every scan input now belongs to a chain
if {[llength [$tie_net getITerms]] != 1} {
  error "[expr {[llength [$tie_net getITerms]] - 1}] scan inputs are still tied"
}
odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
odb::dbNet_destroy $tie_net

save_stage scan_stitch
