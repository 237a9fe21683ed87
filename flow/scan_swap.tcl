# Scan swap: every flop becomes its scan twin, shift enable on scan_en
source [file join [file dirname [info script]] settings.tcl]

load_stage power_grid
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} { error "port $scan_enable_port drives no net" }

# Scan inputs wait on one tie until the chains are stitched. The net is typed
# SCAN so that global placement does not pull every flop towards the tie.
set tie [odb::dbInst_create $block [$db findMaster $tie_low_master] scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_tie]
$tie_net setSigType SCAN
[$tie findITerm L] connect $tie_net

# The twin has two more pins, so swapMaster refuses it; the flop is rebuilt
# under its own name instead
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)[^_]*} $master_name base]} { continue }
  if {[string match SDFH* $base]} { continue }
  if {![info exists scan_twin($base)]} { error "[$inst getName] ($master_name) has no scan twin" }
  regsub "^$base" $master_name $scan_twin($base) twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} { error "no master $twin_name" }

  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  if {$group ne "NULL"} { $group addInst $scan_flop }
  incr swapped
}
global_connect
puts "Flops swapped to scan twins: $swapped"

save_stage scan_swap
