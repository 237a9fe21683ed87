# Buffer trees of scan_en, scan_mode and bist_mode, held against repair

# Centre of an instance (dbu)
proc control_inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc control_centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set count [llength $points]
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Region centres from instance names
# The lanes are found by their index, the other regions by their prefix.
# Each centre is the mean of its instances' centres, macros included.
proc control_regions {block} {
  set members [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^lane\[(\d+)\]\.} $name -> lane]} {
      dict lappend members lane$lane [control_inst_centre $inst]
      continue
    }
    foreach {region prefix} $::test_control_regions {
      if {[string match $prefix* $name]} {
        dict lappend members $region [control_inst_centre $inst]
        break
      }
    }
  }
  set centres [dict create]
  foreach region [lsort [dict keys $members]] {
    dict set centres $region [control_centroid [dict get $members $region]]
  }
  foreach {region prefix} $::test_control_regions {
    if {![dict exists $centres $region]} { error "test controls: no instance named $prefix* for region $region" }
  }
  return $centres
}

proc control_nearest {centres x y} {
  set best {}
  dict for {region centre} $centres {
    lassign $centre cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $region $distance] }
  }
  lindex $best 0
}

# Balanced bisection of points {x y item} into count groups, cut across the
# longer side of their box each time
proc control_split {points count} {
  if {$count <= 1} { return [list $points] }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first_count [expr {$count / 2}]
  set cut [expr {int(round(double([llength $points]) * $first_count / $count))}]
  concat [control_split [lrange $sorted 0 $cut-1] $first_count] \
    [control_split [lrange $sorted $cut end] [expr {$count - $first_count}]]
}

proc control_span {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Leaf groups: at most the leaf fanout each, and halved again while their box
# is wider than the leaf span. The collars' select gates sit by their macros
# all over a region, and one cell wired to all of them saw far more wire
# than pins.
proc control_leaf_groups {points} {
  set count [expr {([llength $points] + $::test_control_leaf_fanout - 1) / $::test_control_leaf_fanout}]
  set open [control_split $points $count]
  set span_limit [expr {$::test_control_leaf_span * 1000}]
  set groups {}
  while {[llength $open]} {
    set group [lindex $open 0]
    set open [lrange $open 1 end]
    if {[llength $group] > 1 && [control_span $group] > $span_limit} {
      lappend open {*}[control_split $group 2]
    } else {
      lappend groups $group
    }
  }
  return $groups
}

# Walk below the port buffer: every buffer and inverter, the nets between
# them, and each load with the polarity that it takes
proc control_walk {port_buffer_net} {
  set cells {}
  set nets {}
  set loads {}
  set frontier [list [list $port_buffer_net 0]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net polarity
      set root [expr {$net eq $port_buffer_net}]
      if {!$root && [llength [$net getBTerms]]} { error "test controls: net [$net getName] reaches a port" }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        # A register's scan chain stays on its output
        if {$root && [[$iterm getMTerm] getName] eq "SI"} { continue }
        set inst [$iterm getInst]
        set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {[llength $lib_cell] && ([$lib_cell is_buffer] || [$lib_cell is_inverter])} {
          if {[$inst isDoNotTouch]} { error "test controls: [$inst getName] in the tree is held" }
          lappend cells $inst
          set output_polarity [expr {[$lib_cell is_inverter] ? 1 - $polarity : $polarity}]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
              lappend next [list [$output getNet] $output_polarity]
            }
          }
        } else {
          lappend loads [list $iterm $polarity]
        }
      }
    }
    set frontier $next
  }
  list $cells $nets $loads
}

# One cell of the tree: placed at (x, y), its input on from_net, and a new
# net on its output, both held once the tree is complete
proc control_cell {block master name from_net x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  set input {}
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set input $iterm }
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  $input connect $from_net
  $output connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::test_control_held $inst $net
  incr ::test_control_cells
  return $net
}

proc control_load_point {entry} {
  lassign $entry iterm polarity
  lassign [control_inst_centre [$iterm getInst]] x y
  list $x $y $iterm
}

# Leaves under a region cell, with branches between where there are more
# leaves than the branch fanout. A region with a single leaf group drives its
# loads itself.
proc control_subtree {block control tag region_net points} {
  set groups [control_leaf_groups $points]
  set leaf_count [llength $groups]
  if {$leaf_count <= 1} {
    foreach point $points { [lindex $point 2] connect $region_net }
    return
  }
  set leaves {}
  set index 0
  foreach group $groups {
    lassign [control_centroid $group] x y
    lappend leaves [list $x $y $group]
  }
  set branch_count [expr {($leaf_count + $::test_control_branch_fanout - 1) / $::test_control_branch_fanout}]
  foreach branch_group [control_split $leaves $branch_count] {
    if {$branch_count > 1} {
      lassign [control_centroid $branch_group] x y
      set branch_net [control_cell $block $::test_control_masters(branch) \
        ${control}_branch_${tag}_$index $region_net $x $y]
    } else {
      set branch_net $region_net
    }
    foreach leaf $branch_group {
      lassign $leaf x y group
      set leaf_net [control_cell $block $::test_control_masters(leaf) \
        ${control}_leaf_${tag}_$index $branch_net $x $y]
      foreach point $group { [lindex $point 2] connect $leaf_net }
      incr index
    }
  }
}

# Tree below root_net, driven by the cell origin: the old buffers and
# inverters out, then trunk, taps, region cells, branches and leaves
proc control_tree {block centres control root_net origin} {
  # Old tree out
  lassign [control_walk $root_net] cells nets loads
  foreach entry $loads { [lindex $entry 0] disconnect }
  foreach inst $cells { odb::dbInst_destroy $inst }
  foreach net $nets { odb::dbNet_destroy $net }
  set before $::test_control_cells

  # Loads by region and polarity. Below a register, the loads that steer
  # logic rather than a memory input get a branch of their own straight from
  # the register, since their paths are timed within the cycle.
  set groups [dict create]
  set logic_groups [dict create]
  foreach entry $loads {
    set point [control_load_point $entry]
    if {[control_is_register $origin] && ![control_reaches_memory [lindex $entry 0] 2]} {
      dict lappend logic_groups [lindex $entry 1] $point
      continue
    }
    set region [control_nearest $centres {*}[lrange $point 0 1]]
    dict lappend groups [list $region [lindex $entry 1]] $point
  }
  dict for {polarity points} $logic_groups {
    lassign [control_centroid $points] x y
    set kind [expr {$polarity ? "complement" : "region"}]
    set tag [expr {$polarity ? "logic_n" : "logic"}]
    set logic_net [control_cell $block $::test_control_masters($kind) ${control}_${kind}_logic $root_net $x $y]
    control_subtree $block $control $tag $logic_net $points
    puts [format "test controls: %s logic%s, %d loads, from the register" $control \
      [expr {$polarity ? " complement" : ""}] [llength $points]]
  }

  # Region cells at their loads' centres, in taps of a few nearby regions.
  # The collars select with both polarities of bist_mode, so a region's
  # complement loads get an inverter of their own beside its buffer, the
  # one inverter on their path.
  set region_points {}
  dict for {key points} $groups {
    lassign [control_centroid $points] x y
    lappend region_points [list $x $y $key]
  }
  set region_count [llength [lsort -unique [lmap key [dict keys $groups] { lindex $key 0 }]]]
  set tap_count [expr {($region_count + $::test_control_tap_fanout - 1) / $::test_control_tap_fanout}]
  set taps [control_split $region_points $tap_count]

  # The trunk stands halfway from the tree's driver to the taps, so that
  # neither the small driver nor the trunk drives the whole way
  lassign [control_inst_centre $origin] port_x port_y
  set tap_centres [lmap tap $taps { control_centroid $tap }]
  lassign [control_centroid $tap_centres] x y
  set x [expr {($x + $port_x) / 2}]
  set y [expr {($y + $port_y) / 2}]
  set trunk_net [control_cell $block $::test_control_masters(trunk) ${control}_trunk $root_net $x $y]

  set tap_index 0
  foreach tap $taps {
    if {$tap_count > 1} {
      lassign [control_centroid $tap] x y
      set tap_net [control_cell $block $::test_control_masters(tap) ${control}_tap_$tap_index $trunk_net $x $y]
    } else {
      set tap_net $trunk_net
    }
    foreach region_point $tap {
      lassign $region_point x y key
      lassign $key region polarity
      set kind [expr {$polarity ? "complement" : "region"}]
      set tag [expr {$polarity ? "${region}_n" : $region}]
      set points [dict get $groups $key]
      set region_net [control_cell $block $::test_control_masters($kind) ${control}_${kind}_$region $tap_net $x $y]
      control_subtree $block $control $tag $region_net $points
      puts [format "test controls: %s %s%s, %d loads, tap %d" $control $region \
        [expr {$polarity ? " complement" : ""}] [llength $points] $tap_index]
    }
    incr tap_index
  }

  return [list [llength $cells] [llength $loads] $before]
}

# Whether a cell's output reaches a memory input or a clock gate within
# levels of logic, past buffers and inverters
proc control_reaches_memory {iterm levels} {
  set inst [$iterm getInst]
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} { continue }
      set master [[$load getInst] getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} { return 1 }
      if {[$master isSequential]} { continue }
      set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
      set passes [expr {[llength $lib_cell] && ([$lib_cell is_buffer] || [$lib_cell is_inverter])}]
      if {($passes || $levels > 1) && [control_reaches_memory $load [expr {$passes ? $levels : $levels - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc control_is_register {inst} {
  [$inst getMaster] isSequential
}

# The registers' own nets are held like the trees, and freed only while the
# scan order joins the chains at them
proc hold_control_registers {held} {
  set block [ord::get_db_block]
  foreach control [dict keys $::test_control_registers] {
    [control_register_net [control_register $block $control]] setDoNotTouch $held
  }
}

# A control that goes to a register beside its pin first: the tree hangs
# below that register, and the pin's own net is left to repair, which times
# it like any other input.
proc control_register {block control} {
  set pattern [dict get $::test_control_registers $control]
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "test controls: [llength $found] instances match $pattern for $control" }
  return [lindex $found 0]
}

proc control_register_net {register} {
  set nets {}
  foreach iterm [$register getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  if {[llength $nets] != 1} { error "test controls: [$register getName] drives [llength $nets] nets" }
  return [lindex $nets 0]
}

proc build_register_tree {block centres control} {
  set register [control_register $block $control]
  set output_net [control_register_net $register]

  # A held buffer beside the register takes the tree, so that the register's
  # own net keeps a light load. Left with the trunk, repair rebuffered that
  # net with an inverter pair above the whole tree.
  lassign [control_walk $output_net] cells nets loads
  lassign [control_inst_centre $register] x y
  set before_buffer $::test_control_cells
  set root_net [control_cell $block $::test_control_masters(register) ${control}_register_buffer $output_net $x $y]
  foreach entry $loads {
    set iterm [lindex $entry 0]
    if {[$iterm getNet] eq $output_net} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq $output_net} {
        $iterm disconnect
        $iterm connect $root_net
      }
    }
  }
  lassign [control_tree $block $centres $control $root_net $register] old_cells load_count before
  set before $before_buffer
  foreach object [concat $::test_control_held [list $output_net]] { $object setDoNotTouch 1 }
  set ::test_control_held {}
  puts "test controls: $control below [$register getName] had $old_cells buffers and inverters, now [expr {$::test_control_cells - $before}] cells over $load_count loads"
}

proc build_test_control_trees {} {
  set block [ord::get_db_block]
  set centres [control_regions $block]
  set ::test_control_cells 0
  set ::test_control_held {}
  dict for {region centre} $centres {
    puts "test controls: region $region centred at [join [lmap value $centre { format %.1f [expr {$value / 1000.0}] }] {, }] um"
  }
  foreach control $::test_control_ports {
    if {[dict exists $::test_control_registers $control]} {
      build_register_tree $block $centres $control
      continue
    }
    set port_net [[$block findBTerm $control] getNet]
    set port_buffer {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal]} { lappend port_buffer [$iterm getInst] }
    }
    # Timing-driven placement may have buffered a control before the port
    # buffers went in, and the port then keeps those buffers as its loads.
    # A held buffer at the pin takes them over, and they go with the old tree.
    if {[llength $port_buffer] != 1 || ![$port_buffer isDoNotTouch]} {
      set loads [lsearch -all -inline -not [lmap iterm [$port_net getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : ""}
      }] {}]
      set pin_box [[$block findBTerm $control] getBBox]
      set core [$block getCoreArea]
      set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 2000)}]
      set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 2000)}]
      foreach iterm $loads {
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
      }
      set buffer_net [control_cell $block $::test_control_masters(port) ${control}_port_buffer $port_net $x $y]
      foreach iterm $loads { $iterm connect $buffer_net }
      set port_buffer [$block findInst ${control}_port_buffer]
      $port_buffer setDoNotTouch 1
      puts "test controls: $control had [llength $loads] loads at its pin, now a held port buffer"
    }
    set root_net {}
    foreach iterm [$port_buffer getITerms] {
      if {[$iterm isOutputSignal]} { set root_net [$iterm getNet] }
    }

    lassign [control_tree $block $centres $control $root_net $port_buffer] old_cells load_count before

    # Held only once complete, since nothing connects to a held net
    foreach object [concat $::test_control_held [list $port_net $root_net]] { $object setDoNotTouch 1 }
    set ::test_control_held {}
    puts "test controls: $control had $old_cells buffers and inverters, now [expr {$::test_control_cells - $before}] cells over $load_count loads"
  }
  puts "test controls: $::test_control_cells cells in the three trees"

  # New cells get their supply pins as every other cell has them
  global_connect
}

# Shape of each tree: depth, inverters, cells and nets not held, and the
# leaves' fanout, load and slew, each leaf in table_file where one is given,
# with the Liberty limits at the worst leaf
proc report_test_control_trees {when {table_file {}}} {
  set block [ord::get_db_block]
  set corner [sta::cmd_corner]
  if {$table_file ne ""} {
    set table [open $table_file w]
    puts $table "control\tleaf_net\tfanout\tload_ff\tslew_ps"
  }
  foreach control $::test_control_ports {
    set port_net [[$block findBTerm $control] getNet]
    set free_root {}
    if {[dict exists $::test_control_registers $control]} {
      set port_net [control_register_net [control_register $block $control]]
      set free_root $port_net
    }
    set depth 0
    set cells 0
    set inverters 0
    set unheld 0
    set leaves {}
    set frontier [list $port_net]
    while {[llength $frontier]} {
      set next {}
      foreach net $frontier {
        if {![$net isDoNotTouch] && $net ne $free_root} { incr unheld }
        set tree_outputs 0
        set load_pins {}
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} { continue }
          set inst [$iterm getInst]
          set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
          if {[llength $lib_cell] && ([$lib_cell is_buffer] || [$lib_cell is_inverter])} {
            incr cells
            incr inverters [$lib_cell is_inverter]
            if {![$inst isDoNotTouch]} { incr unheld }
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
            incr tree_outputs
          } else {
            lappend load_pins [sta::db_to_sta_pin $iterm]
          }
        }
        if {$tree_outputs == 0 && [llength $load_pins]} {
          set sta_net [sta::db_to_sta_net $net]
          set load [$sta_net capacitance $corner max]
          set slew 0.0
          foreach pin $load_pins {
            foreach property {slew_max_rise slew_max_fall} {
              set value [get_property $pin $property]
              if {[string is double -strict $value] && $value > $slew} { set slew $value }
            }
          }
          lappend leaves [list [llength $load_pins] [expr {$load * 1e15}] $slew [$net getName]]
          if {$table_file ne ""} {
            puts $table [format "%s\t%s\t%d\t%.1f\t%.1f" $control [$net getName] [llength $load_pins] \
              [expr {$load * 1e15}] $slew]
          }
        }
      }
      if {[llength $next]} { incr depth }
      set frontier $next
    }
    set fanouts [lmap leaf $leaves { lindex $leaf 0 }]
    set loads [lmap leaf $leaves { lindex $leaf 1 }]
    set slews [lmap leaf $leaves { lindex $leaf 2 }]
    set worst [lindex [lsort -real -index 2 -decreasing $leaves] 0]
    puts [format "test controls %s: %s %d cells, %d deep, %d inverters, %d cells or nets not held" \
      $when $control $cells $depth $inverters $unheld]
    puts [format "test controls %s: %s %d leaf nets, fanout %d to %d, load %.1f to %.1f fF, slew %.1f to %.1f ps (worst %s)" \
      $when $control [llength $leaves] [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts] \
      [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads] \
      [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews] [lindex $worst 3]]
    report_check_types -max_slew -max_capacitance -max_fanout -net [sta::db_to_sta_net [$block findNet [lindex $worst 3]]]
  }
  if {$table_file ne ""} { close $table }
}
