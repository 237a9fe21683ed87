# Spare cells for metal-only fixes
# Sourced by the global placement stage ahead of the placer, which then works
# around the clusters. Every cell is fixed (FIXED in the DEF) and held, and its inputs are tied
# within its cluster, so that repair, the tree builder and the scan stitch
# leave it alone.
source [file join [file dirname [info script]] spare_clusters.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set spare_site [[lindex [$block getRows] 0] getSite]
set site_step [$spare_site getWidth]
set row_step [$spare_site getHeight]

proc spare_master {stem} {
  set master [$::db findMaster ${stem}_ASAP7_75t_$::spare_vt]
  if {$master eq "NULL"} { error "no master ${stem}_ASAP7_75t_$::spare_vt" }
  return $master
}

# Rows by their y, and the fixed cells already on them (taps)
array set rows_at {}
foreach row [$block getRows] {
  lappend rows_at([lindex [$row getOrigin] 1]) $row
}
array set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

proc site_free {x y width} {
  set row_found 0
  foreach row [expr {[info exists ::rows_at($y)] ? $::rows_at($y) : {}}] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x + $width <= [$box xMax]} { set row_found 1 }
  }
  if {!$row_found} { return 0 }
  foreach span [expr {[info exists ::taken($y)] ? $::taken($y) : {}}] {
    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { return 0 }
  }
  return 1
}

proc row_orient {x y} {
  foreach row $::rows_at($y) {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax]} { return [$row getOrient] }
  }
  error "no row at [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]"
}

# Cells of one cluster, widest first
set cluster_cells {}
foreach {kind stem count} $spare_mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_cells [list $kind $index [spare_master $stem]]
  }
}
lappend cluster_cells [list tiehi "" [spare_master $spare_tie_high]] [list tielo "" [spare_master $spare_tie_low]]
set cluster_cells [lsort -decreasing -integer -command {apply {{a b} {
  expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}
}}} $cluster_cells]

set created 0
foreach {cluster corner} $spare_clusters {
  set origin_x [expr {round([lindex $corner 0] * $dbu)}]
  set origin_y [expr {round([lindex $corner 1] * $dbu)}]

  # Each cell goes to the row of the cluster with the least width used, at its
  # next free sites from the cluster's west edge
  set used {}
  for {set row 0} {$row < $spare_cluster_rows} {incr row} { lappend used $origin_x }
  set nets(hi) [odb::dbNet_create $block spare_${cluster}_hi]
  set nets(lo) [odb::dbNet_create $block spare_${cluster}_lo]
  set instances {}
  foreach cell $cluster_cells {
    lassign $cell kind index master
    set name [expr {$index eq "" ? "spare_${cluster}_$kind" : "spare_${cluster}_${kind}_$index"}]
    set row 0
    for {set other 1} {$other < $spare_cluster_rows} {incr other} {
      if {[lindex $used $other] < [lindex $used $row]} { set row $other }
    }
    set y [expr {$origin_y + $row * $row_step}]
    set x [lindex $used $row]
    set width [$master getWidth]
    set tries 0
    while {![site_free $x $y $width]} {
      set x [expr {$x + $site_step}]
      if {[incr tries] > 400} { error "no free sites for $name near [lindex $corner 0] [lindex $corner 1]" }
    }
    lset used $row [expr {$x + $width}]
    lappend taken($y) [list $x [expr {$x + $width}]]

    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [row_orient $x $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend instances $kind $inst
    incr created
  }

  # Ties first, then every input of the cluster on its own tie
  foreach {kind inst} $instances {
    switch -- $kind {
      tiehi { [$inst findITerm H] connect $nets(hi) }
      tielo { [$inst findITerm L] connect $nets(lo) }
    }
  }
  foreach {kind inst} $instances {
    if {$kind in {tiehi tielo}} { continue }
    foreach {pin value} [dict get $spare_inputs $kind] {
      [$inst findITerm $pin] connect $nets([expr {$value ? "hi" : "lo"}])
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        error "[$inst getName] [[$iterm getMTerm] getName] has no tie value in spare_inputs"
      }
    }
  }
  foreach {kind inst} $instances { $inst setDoNotTouch 1 }
  $nets(hi) setDoNotTouch 1
  $nets(lo) setDoNotTouch 1
}
global_connect
puts "Spare cells: $created in [expr {[llength $spare_clusters] / 2}] clusters"
