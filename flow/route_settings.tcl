# Settings of the clock tree, routing and final stages

source [file join [file dirname [info script]] settings.tcl]
set route_dir [env_or ROUTE_BUILD build/route]

# Corners: the macros have a typical view only, which both corners take
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend fast_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]
  }
}

# Clock tree (ps). Clock wires are estimated on M5, whose resistance is well
# under the platform's mean figure for clock nets.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew 30
set insertion_limit 380

# Repair after the tree (ps)
set setup_margin_clocked 0
set hold_margin 10
set repair_max_utilization_clocked 78

# Global route
set route_layer_adjustment 0.3
set route_iterations 64

proc load_corners {name} {
  define_corners slow fast
  foreach lib [concat $::slow_libs $::macro_libs] { read_liberty -corner slow $lib }
  foreach lib [concat $::fast_libs $::macro_libs] { read_liberty -corner fast $lib }
  read_db $::route_dir/$name.odb
}

proc save_route_stage {name} {
  write_db $::route_dir/$name.odb
}
