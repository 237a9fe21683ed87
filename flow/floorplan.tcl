# Floorplan: outline, macro stacks, keep-outs, taps and pins
source [file join [file dirname [info script]] settings.tcl]

read_kit
read_verilog $netlist
link_design $top_module
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Macros by master
set coef_macros {}
set vector_macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  switch -- [$master getName] \
    $coef_master { lappend coef_macros $inst; set macro_area [expr {$macro_area + $area}] } \
    $vector_master { lappend vector_macros $inst; set macro_area [expr {$macro_area + $area}] } \
    default {
      if {[$master isBlock]} { error "unplanned macro [$inst getName] ([$master getName])" }
      set cell_area [expr {$cell_area + $area}]
    }
}

# Outline from the netlist
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} { break }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [snap [expr {sqrt($core_area / $core_aspect)}] $core_height_step]
set core_width [expr {[snap [expr {$core_area / $core_height}] $site_width]}]
puts [format "Standard cells %.1f um2, macros %.1f um2 (%d + %d)" \
  $cell_area $macro_area [llength $coef_macros] [llength $vector_macros]]
puts [format "Outline from this netlist: core %.3f x %.3f um" $core_width $core_height]
set core_width $core_frozen_width
set core_height $core_frozen_height
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Core %.3f x %.3f um, aspect %.3f, starting utilization %.2f %%" \
  $core_width $core_height [expr {$core_width / $core_height}] $utilization]

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# Strips west to east
set lanes [llength $vector_macros]
set strip_scale [expr {$core_width / ($parser_strip + $lanes * $lane_strip + $packer_strip)}]
set lane_width [expr {$lane_strip * $strip_scale}]
set lane_origin [expr {$core_lx + $parser_strip * $strip_scale}]
puts [format "Strips: parser %.2f, %d lanes of %.2f, packer %.2f um" \
  [expr {$parser_strip * $strip_scale}] $lanes $lane_width [expr {$packer_strip * $strip_scale}]]

# Lane and index from the instance path
proc lane_of {name} {
  if {![regexp {lane[^0-9/.]*([0-9]+)} $name -> lane]} {
    error "no lane index in $name"
  }
  return $lane
}
proc index_key {name} {
  regsub {^.*?lane[^0-9/.]*[0-9]+} $name {} rest
  return [regexp -all -inline {[0-9]+} $rest]
}
proc compare_keys {a b} {
  foreach x [index_key $a] y [index_key $b] {
    if {$x eq ""} { return -1 }
    if {$y eq ""} { return 1 }
    if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
  }
  return 0
}

set coef_width [expr {[[[lindex $coef_macros 0] getMaster] getWidth] / double($dbu)}]
set coef_height [expr {[[[lindex $coef_macros 0] getMaster] getHeight] / double($dbu)}]
set vector_width [expr {[[[lindex $vector_macros 0] getMaster] getWidth] / double($dbu)}]
set vector_height [expr {[[[lindex $vector_macros 0] getMaster] getHeight] / double($dbu)}]
set per_lane [expr {[llength $coef_macros] / $lanes}]
set per_stack_end [expr {$per_lane / 4}]
if {$per_lane * $lanes != [llength $coef_macros] || $per_stack_end * 4 != $per_lane} {
  error "coefficient macros do not split into two stacks per lane"
}
set stack_end_height [expr {$per_stack_end * $coef_height + ($per_stack_end - 1) * $stack_gap}]
set crossing_gap [expr {$core_height - 2 * $stack_end_height}]
if {$crossing_gap < 0} {
  error [format "stacks of %d macros do not fit a core %.2f um tall" [expr {2 * $per_stack_end}] $core_height]
}
puts [format "Crossing channel between stack halves: %.2f um" $crossing_gap]

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# The same halo on all four sides (see macro_halo in the settings)
proc set_halo {inst halo} {
  set dbu [[ord::get_db_block] getDefUnits]
  set width [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $width $width $width $width
}

# Coefficient stacks: macros 0..n/2-1 west, the rest east, top down
set lane_channel {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set members {}
  foreach inst $coef_macros {
    if {[lane_of [$inst getName]] == $lane} { lappend members $inst }
  }
  if {[llength $members] != $per_lane} {
    error "lane $lane has [llength $members] coefficient macros, not $per_lane"
  }
  set members [lsort -command {apply {{a b} {compare_keys [$a getName] [$b getName]}}} $members]
  set west_x [snap [expr {$lane_origin + $lane * $lane_width + $back_gap / 2}] 0.001]
  set east_x [snap [expr {$lane_origin + ($lane + 1) * $lane_width - $coef_width - $back_gap / 2}] 0.001]
  set stack_size [expr {2 * $per_stack_end}]
  for {set index 0} {$index < $per_lane} {incr index} {
    set inst [lindex $members $index]
    set stack_index [expr {$index % $stack_size}]
    if {$stack_index < $per_stack_end} {
      set y [expr {$core_uy - ($stack_index + 1) * $coef_height - $stack_index * $stack_gap}]
    } else {
      set y [expr {$core_ly + ($stack_size - 1 - $stack_index) * ($coef_height + $stack_gap)}]
    }
    if {$index < $stack_size} {
      place_fixed $inst $west_x $y $west_stack_orientation
    } else {
      place_fixed $inst $east_x $y $east_stack_orientation
    }
    set_halo $inst $macro_halo
  }
  set channel_lx [expr {$west_x + $coef_width}]
  set channel_ux $east_x
  lappend lane_channel [list $channel_lx $channel_ux]
  puts [format "Lane %d: stacks at %.3f and %.3f um, channel %.2f um wide" \
    $lane $west_x $east_x [expr {$channel_ux - $channel_lx}]]

  # Vector macro in the channel at mid-height
  set vector {}
  foreach inst $vector_macros {
    if {[lane_of [$inst getName]] == $lane} { lappend vector $inst }
  }
  if {[llength $vector] != 1} { error "lane $lane has [llength $vector] vector macros" }
  set vector [lindex $vector 0]
  set vx [snap [expr {($channel_lx + $channel_ux - $vector_width) / 2}] $site_width]
  set vy [snap [expr {($core_ly + $core_uy - $vector_height) / 2}] 0.048]
  place_fixed $vector $vx $vy $vector_orientation
  set_halo $vector $vector_halo

  # Where the vector macro stands beside a stack, the slivers between them are
  # too narrow for a tapped row and keep no cells
  set vector_ly [expr {$vy - $vector_halo}]
  set vector_uy [expr {$vy + $vector_height + $vector_halo}]
  set stack_spans [list \
    [list $core_ly [expr {$core_ly + $stack_end_height + $macro_halo}]] \
    [list [expr {$core_uy - $stack_end_height - $macro_halo}] $core_uy]]
  foreach span $stack_spans {
    set ly [expr {max($vector_ly, [lindex $span 0])}]
    set uy [expr {min($vector_uy, [lindex $span 1])}]
    if {$uy <= $ly} { continue }
    foreach {lx ux} [list $channel_lx [expr {$vx - $vector_halo}] \
                        [expr {$vx + $vector_width + $vector_halo}] $channel_ux] {
      if {$ux - $lx < $row_min_width} {
        odb::dbBlockage_create $block [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
          [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
      }
    }
  }
}
set channels [concat [list [list $core_lx $lane_origin]] $lane_channel \
  [list [list [expr {$lane_origin + $lanes * $lane_width}] $core_ux]]]

# Taps; a row piece whose wells are not both within reach of a tap is removed,
# which is the fate of short pieces beside the macros
tapcell -tapcell_master $tap_master -distance $tap_distance -row_min_width $row_min_width
set reach [expr {round($tap_reach * $dbu)}]
set taps_at_edge {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    dict lappend taps_at_edge [$box yMin] $center
    dict lappend taps_at_edge [$box yMax] $center
  }
}
proc well_tapped {taps_at_edge edge lx ux reach} {
  if {![dict exists $taps_at_edge $edge]} { return 0 }
  set previous [expr {$lx - $reach}]
  foreach x [lsort -integer [dict get $taps_at_edge $edge]] {
    if {$x > $ux + $reach} { break }
    if {$x < $lx - $reach} { continue }
    if {$x - $previous > 2 * $reach} { return 0 }
    set previous $x
  }
  return [expr {$ux - $previous <= $reach}]
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach edge [list [$box yMin] [$box yMax]] {
    if {![well_tapped $taps_at_edge $edge [$box xMin] [$box xMax] $reach]} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
puts "Row pieces without taps in reach, removed: $removed"

# Pins
set used_slots {}
proc free_slot {edge x intervals} {
  global used_slots pin_step
  set best {}
  foreach span $intervals {
    lassign $span lx ux
    set first [expr {int(ceil(($lx + $pin_step) / $pin_step))}]
    set last [expr {int(floor(($ux - $pin_step) / $pin_step))}]
    for {set slot $first} {$slot <= $last} {incr slot} {
      if {[dict exists $used_slots $edge,$slot]} { continue }
      set distance [expr {abs($slot * $pin_step - $x)}]
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $slot $distance] }
    }
  }
  if {$best eq ""} { error "no free pin slot on the $edge edge" }
  dict set used_slots $edge,[lindex $best 0] 1
  return [expr {[lindex $best 0] * $pin_step}]
}

proc pin_at {name edge position} {
  global die_ux die_uy pin_layer_horizontal pin_layer_vertical
  switch $edge {
    north { place_pin -pin_name $name -layer $pin_layer_vertical -location [list $position $die_uy] -force_to_die_boundary }
    south { place_pin -pin_name $name -layer $pin_layer_vertical -location [list $position 0] -force_to_die_boundary }
    west { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $position] -force_to_die_boundary }
    east { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_ux $position] -force_to_die_boundary }
  }
}

# Pin keep-out from macro edges; the stacks reach both the north and south edges
set pin_intervals {}
foreach span $channels {
  lassign $span lx ux
  lappend pin_intervals [list [expr {$lx + $pin_clearance}] [expr {$ux - $pin_clearance}]]
}
proc channel_center {index} {
  lassign [lindex $::pin_intervals $index] lx ux
  return [expr {($lx + $ux) / 2}]
}

# North: clock and reset, then step and status over the next lane
set ports {}
foreach bterm [$block getBTerms] { lappend ports [$bterm getName] }
set ports [lsort -dictionary $ports]
set placed {}
set clock_channel [expr {$clock_pin_lane + 1}]
foreach name {clk rst_n} {
  pin_at $name north [free_slot north [channel_center $clock_channel] $pin_intervals]
  lappend placed $name
}
foreach name [lsearch -all -inline -regexp $ports {^(step_|status_)}] {
  pin_at $name north [free_slot north [channel_center [expr {$clock_channel + 1}]] $pin_intervals]
  lappend placed $name
}

# South: test controls in the middle, each chain's ports over its share of the channels
foreach name [lsearch -all -inline -regexp $ports {^(scan_en|scan_mode|bist_mode)$}] {
  pin_at $name south [free_slot south [channel_center $clock_channel] $pin_intervals]
  lappend placed $name
}
foreach name [lsearch -all -inline -regexp $ports {^bist_(start|done|pass)}] {
  pin_at $name south [free_slot south [channel_center [expr {$clock_channel + 1}]] $pin_intervals]
  lappend placed $name
}
set channel_total 0.0
foreach span $pin_intervals { set channel_total [expr {$channel_total + [lindex $span 1] - [lindex $span 0]}] }
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set share [expr {($chain + 0.5) * $channel_total / $scan_chain_count}]
  foreach span $pin_intervals {
    lassign $span lx ux
    if {$share <= $ux - $lx} { set x [expr {$lx + $share}]; break }
    set share [expr {$share - ($ux - $lx)}]
  }
  foreach name [list "${scan_in_port}\[$chain\]" "${scan_out_port}\[$chain\]"] {
    pin_at $name south [free_slot south $x $pin_intervals]
    lappend placed $name
  }
}

# West and east: streams in bit order around mid-height
set middle [expr {$die_uy / 2}]
foreach {edge prefix} {west s_axis_ east m_axis_} {
  set names [lsearch -all -inline -glob $ports ${prefix}*]
  set span [list [list [expr {$middle - $stream_pin_span / 2}] [expr {$middle + $stream_pin_span / 2}]]]
  set start [expr {$middle - [llength $names] * $pin_step / 2}]
  foreach name $names {
    pin_at $name $edge [free_slot $edge $start $span]
    set start [expr {$start + $pin_step}]
    lappend placed $name
  }
}

# Every port on its planned edge
foreach name $ports {
  set edge {}
  dict for {side pattern} $pin_edges {
    if {[regexp $pattern $name]} { set edge $side }
  }
  if {$edge eq "" || [lsearch -exact $placed $name] < 0} { error "port $name has no planned place" }
  set box [[$block findBTerm $name] getBBox]
  set on_edge [dict create west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == round($die_ux * $dbu)}] \
    south [expr {[$box yMin] == 0}] north [expr {[$box yMax] == round($die_uy * $dbu)}]]
  if {![dict get $on_edge $edge]} { error "port $name is not on the $edge edge" }
}

# Port registers stand in the strip or channel next to their pins: the stream
# registers in the parser and packer strips, the others under their pin.
proc single_input_cell {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
    if {[$iterm isOutputSignal]} { lappend outputs $iterm }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [list [lindex $inputs 0] [lindex $outputs 0]]
  }
  return {}
}
proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}
proc port_flops {bterm} {
  set flops {}
  set frontier [list [$bterm getNet]]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} { continue }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
          if {[is_flop $inst] && $pin eq "D"} {
            lappend flops $inst
          } elseif {[set pair [single_input_cell $inst]] ne ""} {
            lappend next [[lindex $pair 1] getNet]
          } elseif {![is_flop $inst] && ![[$inst getMaster] isBlock] && [llength [$net getITerms]] == 1} {
            # A gate alone on the pin's net, such as a synchronous reset
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal]} { lappend next [$output getNet] }
            }
          }
        } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
          if {[is_flop $inst]} {
            lappend flops $inst
          } elseif {[set pair [single_input_cell $inst]] ne ""} {
            lappend next [[lindex $pair 0] getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $flops
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}
set stream_ly [expr {$middle - $stream_pin_span / 2 - $port_region_depth}]
set stream_uy [expr {$middle + $stream_pin_span / 2 + $port_region_depth}]
set parser_edge [expr {[lindex $lane_channel 0 0] - $coef_width - $macro_halo}]
set packer_edge [expr {[lindex $lane_channel end 1] + $coef_width + $macro_halo}]
set port_groups {}
foreach bterm [$block getBTerms] {
  set flops [port_flops $bterm]
  if {![llength $flops]} { continue }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[$box xMin] == 0} {
    set key west
    set region [list $core_lx $stream_ly $parser_edge $stream_uy]
  } elseif {[$box xMax] == [um $die_ux]} {
    set key east
    set region [list $packer_edge $stream_ly $core_ux $stream_uy]
  } else {
    set span {}
    foreach interval $pin_intervals {
      if {$x >= [lindex $interval 0] && $x <= [lindex $interval 1]} { set span $interval }
    }
    if {$span eq ""} { error "port [$bterm getName] is over no channel" }
    lassign $span lx ux
    if {[$box yMin] == 0} {
      set key south_[expr {round($lx)}]
      set region [list $lx $core_ly $ux [expr {$core_ly + $port_region_depth}]]
    } else {
      set key north_[expr {round($lx)}]
      set region [list $lx [expr {$core_uy - $port_region_depth}] $ux $core_uy]
    }
  }
  if {![dict exists $port_groups $key]} {
    set odb_region [odb::dbRegion_create $block ports_$key]
    $odb_region setRegionType INCLUSIVE
    lassign $region lx ly ux uy
    odb::dbBox_create $odb_region [um $lx] [um $ly] [um $ux] [um $uy]
    dict set port_groups $key [odb::dbGroup_create $odb_region ports_$key]
  }
  foreach flop $flops { [dict get $port_groups $key] addInst $flop }
}

dict for {key group} $port_groups {
  puts "Region $key: [llength [$group getInsts]] registers"
}

save_stage floorplan
write_def $build_dir/floorplan.def
