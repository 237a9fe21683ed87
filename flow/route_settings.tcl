# Settings of the clock tree, routing and final stages

source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_HOOKS)

# Corners: the macros have a typical view only, which both corners take. The
# kit has a second, later FF view of the RVT SIMPLE cells; the platform's own
# list, which the slow corner matches, takes the earlier one.
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*] {
      if {![string match *_250407.* $lib]} { lappend fast_libs $lib }
    }
  }
}
set rc_rules $platform_dir/rcx_patterns.rules

# Clock tree (ps). Clock wires are estimated on M5, whose resistance is well
# under the platform's mean figure for clock nets. The tree is built from LVT
# buffers, which take about a fifth off the insertion delay of an RVT tree at
# the same size.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 30
set insertion_limit 380

# Macro clock lead (ps): the macros' clock pins come this much ahead of the
# registers' mean arrival at the slow corner, which covers their 50 ps hold
set macro_clock_pins {clk wclk rclk}
set macro_lead_min 40
set macro_lead_max 60
set macro_lead_levels 3
set macro_lead_tap_masters {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set macro_gate_master ICGx5_ASAP7_75t_L

# Repair after the tree (ps). The worst paths run from the west ports into
# the parser, and with 10 ps they ended where the placement left them: the
# same netlist closed at +58 ps without the spare cells and +27 ps with them.
# Repair now takes them 25 ps clear after the tree and 15 ps after routing,
# beyond the few ps by which the sign-off reads them worse.
set setup_margin_clocked 25
set hold_margin 10
# Hold repair delays no net whose setup slack at the slow corner is under
# hold_setup_margin, and takes the short path's own branch instead. With the
# setup margin alone, hold buffers for the west ports' short paths went on
# nets that the worst setup paths share (the port buffer's output net and the
# D pin net of page_good), and took 53 to 40 ps off setup at 1.2 GHz. The
# figure is the worst slack that setup repair leaves, about 30 to 50 ps, and
# 50 ps above it.
set hold_setup_margin 90
set repair_max_utilization_clocked 78

# Global route. Clock nets get twice the spacing on M2 to M7, against
# crosstalk. They keep the least width: the kit's width table allows nothing
# between the least width and five times it on M3 to M7, and the router wrote
# every wire of a doubled-width rule at the least width without the spacing.
set clock_ndr_name clock_double
set clock_ndr_spacing {M2:M7 *2}
set clock_ndr_width {M2:M7 *1}
set route_layer_adjustment 0.3
set route_iterations 64

# Detailed route and the routed repair. The router runs on eight threads,
# pinned so that a rerun gives the same wires.
set route_thread_count 8
set route_iterations_detailed 64
set routed_repair_rounds 3

# Fill: fillers of each Vt, since a gap takes one of its neighbours' implant
set filler_masters {}
foreach tag {R L SL} {
  lappend filler_masters FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}

proc load_corners {name} {
  define_corners slow fast
  foreach lib [concat $::slow_libs $::macro_libs] { read_liberty -corner slow $lib }
  foreach lib [concat $::fast_libs $::macro_libs] { read_liberty -corner fast $lib }
  read_db $::build_dir/$name.odb
}

# Hold buffer of the kit, which the platform's bar on weak cells (*xp*) takes
# out. HB4xp67 delays 34 ps at the fast corner for 1.4 times a BUFx2's area,
# against the BUFx2's 13 ps. Hold repair alone may use it: with HB1xp67 to
# HB4xp67 free in every repair, the hold repair took mostly HB1xp67 (12 ps)
# and setup repair used HB1xp67 as its smallest buffer.
set hold_buffer_masters {HB4xp67_ASAP7_75t_*}

proc clocked_timing {} {
  set ::clock_tree_built 1
  read_timing
  set_wire_rc -clock -layer $::clock_wire_layer
}

proc report_stage {} {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay max -corner $corner -format end -group_path_count 5
    report_checks -path_delay min -corner $corner -format end -group_path_count 5
  }
  report_design_area
}

# Routed repair (ps)
set setup_margin_routed 15
set hold_margin_routed 5

# Hold repair with the kit's hold buffer free
proc repair_hold {args} {
  unset_dont_use $::hold_buffer_masters
  repair_timing -hold {*}$args
  set_dont_use $::hold_buffer_masters
}
