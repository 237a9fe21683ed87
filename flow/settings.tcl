# Layout settings for lsv, by stage

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Run
set thread_count 4
set build_dir [env_or FLOW_BUILD build/flow]
set netlist [env_or FLOW_NETLIST build/synth/lsv.v]
set sdc_file [env_or FLOW_SDC constraints/flow-1g2.sdc]
# Functional constraints of the grade that a report or check reads
set func_sdc_file [env_or FLOW_FUNC_SDC constraints/func-1g2.sdc]
set top_module lsv
set_thread_count $thread_count

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
# Repairs may swap cells to every Vt. SLVT is held to 28% of the cells by
# the specification, so the placed report counts it.
set cell_lefs {}
foreach tag {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
set coef_master fakeram_256x64
set vector_master fakeregfile_64x64
set macro_lefs [list $platform_dir/lef/$coef_master.lef $platform_dir/lef/$vector_master.lef]
set macro_libs [list $platform_dir/lib/NLDM/$coef_master.lib $platform_dir/lib/NLDM/$vector_master.lib]
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tie_low_master TIELOx1_ASAP7_75t_R

# Floorplan: outline
set core_utilization 0.62
set core_aspect 1.6
set core_margin 2.16
# Core height and origin are kept on a 2.16 um step, the common multiple of
# the 0.27 um row and the 0.048 um M4 track. Macros flush with either core
# edge then have their M4 pins on track.
set core_height_step 2.16
# The outline was frozen with the RTL. Later netlists keep it, and the stage
# reports the utilization that they give in it.
set core_frozen_width 284.634
set core_frozen_height 177.120

# Floorplan: strips west to east, scaled with the core width
set parser_strip 25.0
set lane_strip 61.0
set packer_strip 20.0
set west_stack_orientation FN
set east_stack_orientation N
set vector_orientation N
# Macros stand apart by two M4 tracks in a pair and two sites back to back,
# because their M4 obstructions cover the whole outline and wide M4 needs
# 72 nm of spacing.
set stack_gap 0.096
set back_gap 0.108

# Floorplan: keep-outs (um). Halos of 3 um on the pin edge and 1 um
# elsewhere left rows 1 um from every coefficient macro's pin edge and 3 um
# from the west stacks' far edges in every layout up to release 1.0, and so
# did the same halo with its left and right values swapped: the row cutting
# does not give one x side more than the other as set. Those layouts routed
# without a violation, so every coefficient macro keeps macro_halo on all
# four sides, and the ports stay pin_clearance from the macro edges at the
# ends of each channel.
set macro_halo 1.0
set vector_halo 1.5
set pin_clearance 3.0
set row_min_width 14.0
# Taps go in at 25 um, inside the kit's reach of 30 um from any cell to a tap
# along each of its wells
set tap_distance 25.0
set tap_reach 30.0

# Floorplan: pins by edge; the clock and reset enter over lane 1's channel,
# the one nearest the middle
set pin_edges {
  west {^s_axis_}
  east {^m_axis_}
  north {^(clk|rst_n|step_|status_)}
  south {^(scan_|bist_)}
}
set clock_pin_lane 1
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_step 0.192
set stream_pin_span 40.0
set port_region_depth 12.0

# Layers
set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min M4
set clock_layer_max M7

# Scan
set scan_chain_count 16
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set reset_port rst_n
set scan_column_width 5.0
# Scan order after the tree: clock-gate domains whose mean clock arrivals lie
# within scan_arrival_tie (ps) of the latest one left count as equally late,
# and the nearest of them is walked next. A domain is entered at its earliest
# clocked flop within scan_entry_reach (um) of the nearest one.
set scan_arrival_tie 2.0
set scan_entry_reach 20.0
# Flops clocked from the root without a gate are split into one domain for
# each tree buffer at this depth below the clk port, about where the clock
# gates sit, since flops on two such branches share little of their clock.
set scan_root_domain_depth 6
array set scan_twin {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# Power grid (um; offsets are strap centres). M8 straps run centred in the
# gaps between M6 pairs, so that the stacked vias from M6 up to M9 land their
# M7 and M8 pads clear of them.
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 5.4
set pdn_m5_offset 0.3
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch 5.4
set pdn_m6_offset 0.513
set pdn_mesh_width 1.6
set pdn_mesh_pitch 21.6
set pdn_mesh_spacing [expr {$pdn_mesh_pitch / 2 - $pdn_mesh_width}]
set pdn_m8_offset [expr {$pdn_m6_offset + ($pdn_m6_width + $pdn_m6_spacing + $pdn_m6_pitch) / 2}]
set pdn_m9_offset 5.0
set pdn_stack_cut_pitch 0.114
# M7 straps lie under the M9 straps and carry the stack from M6 to M8. At
# 0.544 um they stay within M7's widest allowed wire, which a via pad the width
# of an M9 strap broke. Vias from M6 to M7 are spread to keep V6 spacing.
set pdn_m7_width 0.544
set pdn_m7_spacing [expr {$pdn_mesh_pitch / 2 - $pdn_m7_width}]
set pdn_m7_offset [expr {$pdn_m9_offset + ($pdn_mesh_width - $pdn_m7_width) / 2}]
set pdn_m7_cut_pitch 0.078
# Rows end at the macros' keep-outs wherever the M5 pitch leaves them, so a
# rail's last via up to M5 could lie 5.3 um before its end, and the cells
# there were fed from one side only (the BIST IR estimate's worst pin, a
# clock buffer at lane 0's west stack). Where the last via lies more than
# rail_end_overhang from a rail's end, flow/rail_ends.tcl adds an M5 strap of
# that net rail_end_inset inside the end.
set rail_end_overhang 1.0
set rail_end_inset 0.05

# Placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# Each lane's logic needs about 58% of its channel's free rows, above the
# core's mean of 50%. At a target density of 0.60 the channels overflowed into
# their neighbours and the lanes drifted outwards into the parser and packer
# strips, so the target is set to leave each channel room for its own lane.
set place_density 0.72
set place_seed 1

# Timing repair at placement (ps, percent of the core). The margin covers part
# of what the clock tree and routed wires take later, and the cap keeps the
# buffers and upsizing within what the rows can take with room for the tree
# and hold repair.
set setup_margin_placement 15
set repair_max_utilization 72

# Test controls (flow/test_controls.tcl). The lanes are found by their index
# and the other regions by instance name prefix. A leaf drives at most 48 scan
# enables of about 1 fF each within 60 um, some 60 fF with its wire, against
# the 369 fF and 320 ps that the Liberty allows a BUFx12f. With leaves of at
# most 40 um the three trees took 576 cells, and with 60 um they take 467.
set test_control_ports {scan_en scan_mode bist_mode}
# bist_mode's tree hangs below its register beside the pin
set test_control_registers {bist_mode bist_mode_taken*}
set test_control_regions {
  parser    u_parser
  packer    u_packer
  sequencer u_sequencer
  bist      u_bist
}
set test_control_leaf_fanout 48
set test_control_leaf_span 60.0
set test_control_tap_fanout 4
set test_control_branch_fanout 12
array set test_control_masters {
  port       BUFx4_ASAP7_75t_R
  register   BUFx6f_ASAP7_75t_R
  trunk      BUFx24_ASAP7_75t_R
  tap        BUFx24_ASAP7_75t_R
  region     BUFx16f_ASAP7_75t_R
  complement INVx13_ASAP7_75t_R
  branch     BUFx12f_ASAP7_75t_R
  leaf       BUFx12f_ASAP7_75t_R
}

# Spare cells
# Clusters of spare gates and scan flops for metal-only fixes, each cluster
# holding every type below and its own tie cells. A row site is at most
# spare_reach (Manhattan, site centre to cell centre) from a spare of every
# type. The cluster table flow/spare_clusters.tcl gives each cluster's
# lower left corner, and the cells fill spare_cluster_rows rows from there,
# about spare_cluster_width wide.
set spare_vt R
set spare_mix {
  inv   INVx2   2
  buf   BUFx2   1
  nand2 NAND2x1 2
  nor2  NOR2x1  2
  and2  AND2x2  1
  or2   OR2x2   1
  xor2  XOR2x1  1
  xnor2 XNOR2x1 1
  aoi21 AOI21x1 1
  oai21 OAI21x1 1
  aoi22 AOI22x1 1
  oai22 OAI22x1 2
  flop  SDFHx1  2
}
# Input values of lowest typical leakage with a static output, printed by
# scripts/spare_leakage.py. The flops' clock is tied too, so the tree
# builder never sees them.
set spare_inputs {
  inv   {A 1}
  buf   {A 0}
  nand2 {A 0 B 0}
  nor2  {A 1 B 1}
  and2  {A 0 B 0}
  or2   {A 1 B 1}
  xor2  {A 1 B 1}
  xnor2 {A 1 B 1}
  aoi21 {A1 1 A2 1 B 1}
  oai21 {A1 0 A2 0 B 0}
  aoi22 {A1 1 A2 1 B1 1 B2 1}
  oai22 {A1 1 A2 1 B1 1 B2 1}
  flop  {CLK 1 D 0 SE 1 SI 1}
}
set spare_tie_high TIEHIx1
set spare_tie_low TIELOx1
set spare_reach 30.0
set spare_cluster_width 2.16
set spare_cluster_rows 6

# Flops of the reset synchronizer's first stage, seen through buffers from the reset port
proc reset_first_stage {block} {
  set first_stage {}
  set frontier [list [[$block findBTerm $::reset_port] getNet]]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && ![string match spare_* [$inst getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} { lappend first_stage [$inst getName] }
          continue
        }
        set inputs 0
        set outputs {}
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal]} { incr inputs } elseif {[$pin isOutputSignal]} { lappend outputs $pin }
        }
        if {$inputs == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
          lappend next [[lindex $outputs 0] getNet]
        }
      }
    }
    set frontier $next
  }
  if {![llength $first_stage]} { error "no synchronizer flop found behind $::reset_port" }
  return $first_stage
}

proc read_kit {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
  foreach lef $::macro_lefs { read_lef $lef }
  foreach lib $::slow_libs { read_liberty $lib }
  foreach lib $::macro_libs { read_liberty $lib }
}

proc load_stage {name} {
  foreach lib $::slow_libs { read_liberty $lib }
  foreach lib $::macro_libs { read_liberty $lib }
  read_db $::build_dir/$name.odb
}

proc read_timing {{sdc {}}} {
  if {$sdc eq ""} { set sdc $::sdc_file }
  read_sdc $sdc
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layer_min-$::signal_layer_max \
    -clock $::clock_layer_min-$::clock_layer_max
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
}
