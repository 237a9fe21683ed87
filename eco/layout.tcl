# Functional ECO on the routed, filled database of release 1.1
source [file join [file dirname [info script]] .. flow route_settings.tcl]

set eco_dir [env_or ECO_BUILD build/eco]

# Setup slack that repair aims at on the changed paths (ps): the signed-off
# layout's own worst slack, so that the ECO costs no path its margin
set eco_setup_margin 45
set patch_file [env_or ECO_PATCH eco/patch.tcl]
set chain_table [env_or ECO_CHAINS $build_dir/scan_order.txt]

load_corners fill
clocked_timing
set_thread_count $route_thread_count
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Start state, for the report of what moved or changed size
set start_cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
}

# Chain table of the base
set chain_heads {}
set chain_members {}
set chain_file [open $chain_table]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) (.*)$} $line -> chain head]} {
    lappend chain_heads $chain $head
    dict set chain_members $chain {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend chain_members $chain [string map {\\ ""} $name]
  } else {
    error "scan chain line not understood: $line"
  }
}
close $chain_file

# Incremental routing session around the edits
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $route_layer_adjustment
global_route -start_incremental

# Patch commands
set new_cells {}
set is_new {}
set new_registers {}
set removed_cells {}
set touched_nets {}

proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "ECO: net $name is not in the database" }
  return $net
}

proc eco_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "ECO: instance $name is not in the database" }
  return $inst
}

proc eco_touch {net} {
  if {$net ne "NULL"} { dict set ::touched_nets [$net getName] 1 }
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "ECO: net $name exists already" }
  odb::dbNet_create $::block $name
}

# The database keeps the brackets of a flattened name escaped, and a new cell's
# name must look the same in the DEF, where a bare bracket is a bus index.
proc db_name {name} {
  string map {[ \\[ ] \\]} [string map {\\ ""} $name]
}

proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc eco_cell {name master pins} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} { error "ECO: no master $master" }
  if {[$::block findInst $name] ne "NULL"} { error "ECO: instance $name exists already" }
  set inst [odb::dbInst_create $::block $cell_master [db_name $name]]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: $master has no pin $pin" }
    set net [eco_find_net $net_name]
    $iterm connect $net
    eco_touch $net
  }
  lappend ::new_cells $inst
  dict set ::is_new $inst 1
  return $inst
}

proc eco_register {name master clock pins} {
  set inst [eco_cell $name $master $pins]
  lappend ::new_registers [list $inst $clock]
}

proc eco_connect {inst_name pin net_name} {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { error "ECO: $inst_name has no pin $pin" }
  eco_touch [$iterm getNet]
  $iterm disconnect
  set net [eco_find_net $net_name]
  $iterm connect $net
  eco_touch $net
}

# A removed scan flop leaves its chain: what read its output for the chain now
# reads its scan input
proc eco_remove {name} {
  set inst [eco_find_inst $name]
  set si [$inst findITerm SI]
  if {$si ne "NULL"} {
    set chain_in [$si getNet]
    set chain_out [[$inst findITerm QN] getNet]
    foreach iterm [$chain_out getITerms] {
      if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} { continue }
      $iterm disconnect
      $iterm connect $chain_in
    }
    eco_touch $chain_in
    dict for {chain members} $::chain_members {
      set index [lsearch -exact $members $name]
      if {$index >= 0} {
        if {$index == 0 || $index == [llength $members] - 1} { error "ECO: $name ends scan chain $chain" }
        dict set ::chain_members $chain [lreplace $members $index $index]
      }
    }
  }
  foreach iterm [$inst getITerms] { eco_touch [$iterm getNet] }
  odb::dbInst_destroy $inst
  lappend ::removed_cells $name
}

proc eco_remove_net {name} {
  set net [eco_find_net $name]
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    error "ECO: net $name still has pins"
  }
  dict unset ::touched_nets $name
  odb::dbNet_destroy $net
}

source $patch_file
puts "ECO patch: [llength $new_cells] cells added ([llength $new_registers] registers), [llength $removed_cells] removed"

# Nets left without a driver or a load would be open in the layout
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    dict unset touched_nets $name
    odb::dbNet_destroy $net
  }
}

# Placement targets: the mean of the placed pins on each new cell's nets,
# taken again as the new cells ahead of it find their places
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set placed {}
for {set pass 0} {$pass < 8} {incr pass} {
  set wide_limit [expr {$pass < 6 ? 40 : 1000000}]
  foreach inst $new_cells {
    if {[dict exists $placed $inst]} { continue }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
      if {[llength [$net getITerms]] > $wide_limit} { continue }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} { continue }
        if {[dict exists $is_new $other_inst] && ![dict exists $placed $other_inst]} { continue }
        lassign [inst_centre $other_inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed $inst]} { error "ECO: [$inst getName] has no placed neighbour" }
}

# New registers: clock from the nearest leaf net under their own clock source,
# scan enable from that flop's, and a place in the nearest chain ahead of the
# nearest flop that does not start one
proc clock_source {net} {
  if {[info exists ::clock_source($net)]} { return $::clock_source($net) }
  set source ""
  if {[llength [$net getBTerms]]} {
    set source [[lindex [$net getBTerms] 0] getName]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set driver [$iterm getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set source [$driver getName]
      } else {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set source [clock_source [$input getNet]]
          }
        }
      }
    }
  }
  set ::clock_source($net) $source
  return $source
}

set chain_starts {}
dict for {chain members} $chain_members { dict set chain_starts [lindex $members 0] 1 }
set flop_chain {}
dict for {chain members} $chain_members {
  foreach name $members { dict set flop_chain $name $chain }
}

foreach entry $new_registers {
  lassign $entry inst source
  lassign [inst_centre $inst] x y
  set best ""
  set best_distance -1
  foreach other [$block getInsts] {
    if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]} { continue }
    if {[dict exists $is_new $other]} { continue }
    set name [plain_name $other]
    if {![dict exists $flop_chain $name] || [dict exists $chain_starts $name]} { continue }
    if {[clock_source [[$other findITerm CLK] getNet]] ne $source} { continue }
    lassign [inst_centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "ECO: no flop clocked from $source for [$inst getName]" }
  foreach pin {CLK SE} {
    set net [[$best findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    eco_touch $net
  }
  set best_si [$best findITerm SI]
  set chain_in [$best_si getNet]
  [$inst findITerm SI] connect $chain_in
  $best_si disconnect
  $best_si connect [[$inst findITerm QN] getNet]
  eco_touch $chain_in
  set chain [dict get $flop_chain [plain_name $best]]
  set members [dict get $chain_members $chain]
  set index [lsearch -exact $members [plain_name $best]]
  dict set chain_members $chain [linsert $members $index [plain_name $inst]]
  dict set flop_chain [plain_name $inst] $chain
  puts [format "ECO register %s: clock net %s, chain %d ahead of %s" [plain_name $inst] \
    [[[$inst findITerm CLK] getNet] getName] $chain [plain_name $best]]
}

# Fillers out of the way while cells are placed. Each comes back later under
# its own name wherever its sites are still free, so fill changes only where
# cells went.
set fillers {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} { continue }
  set box [$inst getBBox]
  lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$inst getOrient]]
  odb::dbInst_destroy $inst
}
puts "ECO fillers taken out: [llength $fillers]"

# Legal places near the targets, every start cell held
proc place_new_cells {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::is_new $inst] || [dict exists $::movable $inst]} { continue }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement -verbose
}
set movable {}
place_new_cells

# Repair on global-route wires may change only the nets that the ECO touched
# and the cells on them, so that every other path keeps its signed-off timing
proc hold_others {} {
  set ::kept_nets {}
  set ::kept_cells {}
  set open_cells {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} { continue }
    if {[dict exists $::touched_nets [$net getName]]} {
      foreach iterm [$net getITerms] { dict set open_cells [$iterm getInst] 1 }
      continue
    }
    $net setDoNotTouch 1
    lappend ::kept_nets $net
  }
  foreach inst [$::block getInsts] {
    if {[dict exists $open_cells $inst] || [$inst isDoNotTouch]} { continue }
    $inst setDoNotTouch 1
    lappend ::kept_cells $inst
  }
}

proc release_others {} {
  foreach net $::kept_nets { $net setDoNotTouch 0 }
  foreach inst $::kept_cells { $inst setDoNotTouch 0 }
}

# Cells and nets that repair added or changed join the ECO's own
proc note_repairs {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::is_new $inst]} { continue }
    if {![dict exists $::start_cells $name]} {
      dict set ::is_new $inst 1
      lappend ::new_cells $inst
    } elseif {[lindex [dict get $::start_cells $name] 0] ne [[$inst getMaster] getName]} {
      dict set ::movable $inst 1
    } else {
      continue
    }
    foreach iterm [$inst getITerms] { eco_touch [$iterm getNet] }
  }
}

# Start cells stay where they are while repair runs; those it resizes may
# move afterwards
proc lock_start_cells {} {
  set ::locked_for_repair {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::is_new $inst] || [dict exists $::movable $inst]} { continue }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::locked_for_repair $inst
    }
  }
}

proc unlock_start_cells {} {
  foreach inst $::locked_for_repair { $inst setPlacementStatus PLACED }
}

proc destroy_touched_wires {} {
  foreach name [lsort [dict keys $::touched_nets]] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

destroy_touched_wires
global_route -end_incremental -congestion_report_file $eco_dir/eco_congestion.rpt
estimate_parasitics -global_routing
report_stage

global_route -start_incremental
hold_others
lock_start_cells
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_max_utilization_clocked
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization_clocked
unlock_start_cells
release_others
note_repairs
place_new_cells
destroy_touched_wires
global_route -end_incremental -congestion_report_file $eco_dir/eco_congestion.rpt
estimate_parasitics -global_routing
report_stage
puts "ECO nets to route again: [dict size $touched_nets]"

# Detailed route of the touched nets, then repair on extracted wires under the
# same rule
detailed_route -output_drc $eco_dir/eco_route_drc.rpt \
  -droute_end_iter $route_iterations_detailed -verbose 1
flow_check_wiring
write_db $eco_dir/eco_routed.odb

flow_extract
report_stage
hold_others
lock_start_cells
file delete $eco_dir/eco_repair_drc.rpt
flow_routed_repair $routed_repair_rounds $setup_margin_routed $hold_margin_routed \
  $eco_dir/eco_repair_drc.rpt
unlock_start_cells
release_others
note_repairs
flow_check_wiring

# The router's violation report of the last detailed route, which the routed
# repair writes only when it routes again
if {[file exists $eco_dir/eco_repair_drc.rpt]} {
  file copy -force $eco_dir/eco_repair_drc.rpt $eco_dir/eco_drc.rpt
} else {
  file copy -force $eco_dir/eco_route_drc.rpt $eco_dir/eco_drc.rpt
}

# Fillers back where their sites are free, and new ones in the gaps left
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} { continue }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
dict for {y spans} $occupied { dict set occupied $y [lsort -integer -index 0 $spans] }
set restored 0
foreach filler [lsort -integer -index 2 $fillers] {
  lassign $filler name master x0 y x1 orient
  set free 1
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      lassign $span s0 s1
      if {$s0 >= $x1} { break }
      if {$s1 > $x0} { set free 0; break }
    }
  }
  if {!$free} { continue }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x0 $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "ECO fillers restored in place: $restored of [llength $fillers]"
filler_placement -prefix ECO_FILLER_ $filler_masters
check_placement -verbose
global_connect

flow_extract
report_stage
report_clock_skew
flow_failing_paths $eco_dir/eco_failing.tsv

# What the ECO changed against the base
set added 0
set resized 0
set moved 0
set present {}
set report [open $eco_dir/eco_changes.tsv w]
puts $report "change\tinstance\tmaster\tstart_master"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    incr added
    puts $report "added\t$name\t$master\t"
    continue
  }
  lassign [dict get $start_cells $name] start_master x y
  if {$start_master ne $master} {
    incr resized
    puts $report "resized\t$name\t$master\t$start_master"
  }
  if {$x != [$box xMin] || $y != [$box yMin]} {
    incr moved
    puts $report "moved\t$name\t$master\t$start_master"
  }
}
set removed 0
dict for {name entry} $start_cells {
  if {![dict exists $present $name]} {
    incr removed
    puts $report "removed\t$name\t\t[lindex $entry 0]"
  }
}
close $report
puts "ECO cells: $added added, $removed removed, $resized resized, $moved moved; nets routed again: [dict size $touched_nets]"

# Chain table of the ECO
set report [open $eco_dir/scan_order.txt w]
foreach {chain head} $chain_heads {
  set members [dict get $chain_members $chain]
  regsub {length \d+} $head "length [llength $members]" head
  puts $report "chain $chain $head"
  foreach name $members {
    puts $report "  [string map {\[ \\\[ \] \\\]} $name]"
  }
}
close $report

write_db $eco_dir/eco.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat $filler_masters $tap_master] $eco_dir/final.v
