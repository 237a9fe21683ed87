# Rail ends beside the macros
#
# The M5 straps stand at a fixed pitch over the whole core, so where a row
# ends at a macro's keep-out the last via from its M2 rail up to M5 can lie up
# to one strap pitch before the end, and the rail beyond it is fed from one
# side only. For each run of rail ends whose nearest M2-M5 via lies more than
# rail_end_overhang from the end, this adds an M5 strap of the rail's net just
# inside the end, with the same via stack down to each rail of that net as the
# grid's own columns, and M5-M6 vias where the grid's M6 straps of the net
# cross it. A strap that no M6 strap crosses would only join rails and feed
# none, so it is left out and counted.
#
# Uses the settings rail_end_overhang, rail_end_inset, pdn_m5_width and
# pdn_m5_spacing (um).

proc rail_end_boxes {net} {
  # Rails (M2 followpins), M2-M3 via positions and M6 straps of one net
  set rails {}
  set vias {}
  set m6 {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M2"} {
          lassign [$box getViaXY] x y
          dict lappend vias $y $x
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      } elseif {$layer eq "M6" && [$box getWireShapeType] eq "STRIPE"} {
        lappend m6 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list $rails $vias $m6]
}

proc rail_end_via {block name} {
  set via [$block findVia $name]
  if {$via eq "NULL"} { error "rail ends: the grid has no via $name" }
  return $via
}

proc rail_ends {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDefUnits]
  set limit [expr {round($::rail_end_overhang * $dbu)}]
  set inset [expr {round($::rail_end_inset * $dbu)}]
  set half [expr {round($::pdn_m5_width * $dbu / 2)}]
  set step [expr {round(($::pdn_m5_width + $::pdn_m5_spacing) * $dbu)}]
  set gap [expr {round($::pdn_m5_spacing * $dbu)}]
  set m3 [$tech findLayer M3]
  set m5 [$tech findLayer M5]

  # The grid's own vias, found by their layers; pdngen names them by size
  set stack {}
  foreach via [$block getVias] {
    set bottom [[$via getBottomLayer] getName]
    set top [[$via getTopLayer] getName]
    set key $bottom-$top
    if {$key in {M2-M3 M3-M4 M4-M5}} {
      dict lappend stack $key [$via getName]
    }
    if {$key eq "M5-M6"} { dict lappend stack $key [$via getName] }
  }
  foreach key {M2-M3 M3-M4 M4-M5 M5-M6} {
    if {![dict exists $stack $key] || [llength [dict get $stack $key]] != 1} {
      error "rail ends: expected one $key via in the grid, found [expr {[dict exists $stack $key] ? [dict get $stack $key] : {none}}]"
    }
  }
  set via23 [rail_end_via $block [dict get $stack M2-M3]]
  set via34 [rail_end_via $block [dict get $stack M3-M4]]
  set via45 [rail_end_via $block [dict get $stack M4-M5]]
  set via56 [rail_end_via $block [dict get $stack M5-M6]]

  # M3 pad of the grid's stack: the union of the two vias' M3 shapes
  set pad {0 0 0 0}
  foreach via [list $via23 $via34] {
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M3"} {
        lassign $pad lx ly ux uy
        set pad [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
          [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}]]
      }
    }
  }

  # Every M5 special shape, to keep the new straps clear of them
  set m5_shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          lappend m5_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # Rail ends by side and x, each with its net, rail height and overhang
  set ends {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "rail ends: no net $name" }
    lassign [rail_end_boxes $net] rails vias m6
    dict set m6_straps $name $m6
    foreach rail $rails {
      lassign $rail y lx ux
      set xs {}
      if {[dict exists $vias $y]} {
        foreach x [dict get $vias $y] { if {$x >= $lx && $x <= $ux} { lappend xs $x } }
      }
      if {![llength $xs]} { error "rail ends: the $name rail at y [expr {$y / double($dbu)}] has no via to M5" }
      set xs [lsort -integer $xs]
      dict lappend ends [list west $lx] [list $name $y [expr {[lindex $xs 0] - $lx}]]
      dict lappend ends [list east $ux] [list $name $y [expr {$ux - [lindex $xs end]}]]
    }
  }

  set added 0
  set unfed 0
  set row_pitch [expr {round(0.27 * $dbu)}]
  dict for {key members} $ends {
    lassign $key side x_end
    # Runs of neighbouring rails that end at this x
    set members [lsort -integer -index 1 $members]
    set runs {}
    set run {}
    set last {}
    foreach member $members {
      set y [lindex $member 1]
      if {$last ne "" && $y - $last > $row_pitch + 2} {
        lappend runs $run
        set run {}
      }
      lappend run $member
      set last $y
    }
    if {[llength $run]} { lappend runs $run }

    foreach run $runs {
      # Nets whose rails in this run end too far from their last via
      set needed {}
      foreach member $run {
        lassign $member name y overhang
        if {$overhang > $limit && $name ni $needed} { lappend needed $name }
      }
      set taken {}
      foreach name [lsort $needed] {
        set net_rails {}
        foreach member $run {
          if {[lindex $member 0] eq $name} { lappend net_rails [lindex $member 1] }
        }
        set ly [expr {[lindex $net_rails 0] - $half}]
        set uy [expr {[lindex $net_rails end] + $half}]
        # The outermost place, inset from the end, that keeps clear of other M5 shapes
        set place {}
        for {set slot 0} {$slot < 8} {incr slot} {
          set offset [expr {$inset + $half + $slot * $step}]
          set x [expr {$side eq "east" ? $x_end - $offset : $x_end + $offset}]
          set clear 1
          foreach shape [concat $m5_shapes $taken] {
            lassign $shape sx1 sy1 sx2 sy2
            if {$x - $half - $gap < $sx2 && $x + $half + $gap > $sx1 && $ly - $gap < $sy2 && $uy + $gap > $sy1} {
              set clear 0
              break
            }
          }
          if {$clear} { set place $x; break }
        }
        if {$place eq ""} {
          error "rail ends: no clear place for a $name strap at the $side end x [expr {$x_end / double($dbu)}]"
        }
        # M6 straps of the net that cross the new strap
        set crossings {}
        foreach strap [dict get $m6_straps $name] {
          lassign $strap sx1 sy1 sx2 sy2
          set cy [expr {($sy1 + $sy2) / 2}]
          if {$place - $half >= $sx1 && $place + $half <= $sx2 && $cy - $half >= $ly && $cy + $half <= $uy} {
            lappend crossings $cy
          }
        }
        if {![llength $crossings]} {
          incr unfed
          puts [format "Rail ends: %s %s end at x %.3f um, rails %.3f to %.3f um: no M6 strap crosses, left out" \
            $name $side [expr {$x_end / double($dbu)}] [expr {$ly / double($dbu)}] [expr {$uy / double($dbu)}]]
          continue
        }
        set net [$block findNet $name]
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $m5 [expr {$place - $half}] $ly [expr {$place + $half}] $uy STRIPE
        foreach y $net_rails {
          odb::dbSBox_create $swire $via23 $place $y STRIPE
          lassign $pad px1 py1 px2 py2
          odb::dbSBox_create $swire $m3 [expr {$place + $px1}] [expr {$y + $py1}] [expr {$place + $px2}] [expr {$y + $py2}] DRCFILL
          odb::dbSBox_create $swire $via34 $place $y STRIPE
          odb::dbSBox_create $swire $via45 $place $y STRIPE
        }
        foreach y $crossings {
          odb::dbSBox_create $swire $via56 $place $y STRIPE
        }
        lappend taken [list [expr {$place - $half}] $ly [expr {$place + $half}] $uy]
        lappend m5_shapes [list [expr {$place - $half}] $ly [expr {$place + $half}] $uy]
        incr added
        puts [format "Rail ends: %s strap at x %.3f um by the %s end at %.3f um, %d rails, %d M6 vias" \
          $name [expr {$place / double($dbu)}] $side [expr {$x_end / double($dbu)}] [llength $net_rails] [llength $crossings]]
      }
    }
  }
  puts "Rail ends: $added straps added, $unfed left out unfed"
}
