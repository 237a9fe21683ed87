# Metal-only ECO, route session: patch the released database and route the touched nets
source [file join [file dirname [info script]] .. flow route_settings.tcl]

set eco_dir [env_or ECO_BUILD build/eco]
set patch_file [env_or ECO_PATCH eco/patch.tcl]
file mkdir $eco_dir

# The released database with both corners, so that the routers weigh the
# touched nets' slack as the flow's route did
load_corners fill
clocked_timing
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cells and nets held by dont_touch in the base, which a DEF does not carry.
# The patch frees those it connects, and the finishing session holds them all
# again.
set held_file [open $eco_dir/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { puts $held_file "inst [$inst getName]" }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { puts $held_file "net [$net getName]" }
}
close $held_file

# Patch commands
set touched_nets {}
set pins_before {}

proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "ECO: net $name is not in the database" }
  if {[$net isSpecial]} { error "ECO: $name is a supply net, which a metal-only ECO leaves alone" }
  return $net
}

proc eco_touch {net} {
  if {$net eq "NULL"} { return }
  set name [$net getName]
  if {![dict exists $::touched_nets $name]} {
    dict set ::touched_nets $name 1
    dict set ::pins_before $name [llength [$net getITerms]]
  }
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "ECO: net $name exists already" }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  eco_touch $net
}

proc eco_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { error "ECO: instance $inst_name is not in the database" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "ECO: $inst_name has no pin $pin" }
  set net [eco_find_net $net_name]
  set old_net [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old_net ne "NULL"} {
    if {[$old_net isSpecial]} { error "ECO: $inst_name/$pin is on supply net [$old_net getName]" }
    eco_touch $old_net
    $old_net setDoNotTouch 0
    $iterm disconnect
  }
  eco_touch $net
  $net setDoNotTouch 0
  $iterm connect $net
}

# Cells stay as they are in a metal-only ECO, so the functional patch
# commands stop the run
foreach command {eco_cell eco_register eco_remove eco_remove_net} {
  proc $command {args} "error \"ECO: $command is not allowed in a metal-only ECO\""
}

source $patch_file

# Nets that the patch left with no pin at all go away
set removed_nets {}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    odb::dbNet_destroy $net
    lappend removed_nets $name
  }
}
puts "ECO touched nets: [dict size $touched_nets], removed: [llength $removed_nets]"

# Netlist of the patched database, written before the held nets turn special
write_verilog -remove_cells [concat $filler_masters $tap_master] $eco_dir/final.v

# Wire of the touched nets before the route, then taken off
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  return [$wire getLength]
}

set length_before {}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { dict set length_before $name 0; continue }
  dict set length_before $name [wire_length $net]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Every other net is held: its wires and vias become special wires, which
# the routers treat as fixed shapes, and a net without wires is made special
# too so that nothing routes it
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched_nets [$net getName]]} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held_nets
}
puts "ECO held nets: $held_nets, with $held_shapes shapes"

# Route of the touched nets, which must add no cell
set cell_count [llength [$block getInsts]]
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
  -clock $clock_layer_min-$clock_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $route_layer_adjustment
global_route
flow_route_metal_eco $eco_dir/eco_drc.rpt $route_iterations_detailed
puts "ECO router violations: [drt::detailed_route_num_drvs]"
flow_check_wiring
if {[llength [$block getInsts]] != $cell_count} {
  error "ECO: the route changed the cell count from $cell_count to [llength [$block getInsts]]"
}

# Net table for the finishing session
set table [open $eco_dir/touched_nets.tsv w]
puts $table "net\tpins_before\tpins_after\tlength_before_um\tlength_after_um"
foreach name [lsort [dict keys $touched_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set pins_after removed
    set length_after 0
  } else {
    set pins_after [llength [$net getITerms]]
    set length_after [wire_length $net]
  }
  puts $table [format "%s\t%d\t%s\t%.3f\t%.3f" $name [dict get $pins_before $name] $pins_after \
    [expr {double([dict get $length_before $name]) / $dbu}] [expr {double($length_after) / $dbu}]]
}
close $table

write_def $eco_dir/route.def
