# Synthesis of lsv at the slow corner
# Words: output folder, LANES, the SDC, then the RTL files in order.
lassign $argv out_dir lanes sdc
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# Libraries
# Slow corner, RVT ahead of LVT. The macros come last because the first library sets the units.
foreach vt {RVT LVT} {
    foreach group {SIMPLE AO OA INVBUF SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_R_1x_*.lef $platform/lef/asap7sc7p5t_28_L_1x_*.lef]
read_lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_64x64.lef

# Flops the layout can swap
# Every flop must become DFFHQNx*, which the flow later swaps for its SDFHx* twin. DFFHQx4 has
# no scan twin, no scan flop has an asynchronous set or clear, and the falling-edge and scan
# flops themselves have no place in this netlist.
set_dont_use {DFFHQx4_* DFFASRHQNx1_* DFFL* SDF*}

# Gates of three-input groups
# gatesyn covered smaller functions with these by putting one net on two of their inputs (1,329
# gates in release 1.7). laypnr's timer joins such inputs when it writes the timing models, so a
# model arc can differ from the sign-off's timing. The gates are barred at the cost of 0.1% area.
set_dont_use {AO221x* AO222x* AO32x* AO322x* AO33x* AO331x* AO332x*
    AOI222x* AOI321x* AOI322x* AOI33x* AOI331x* AOI332x*
    OA222x* OA33x* OA331x* OA332x*
    OAI222x* OAI321x* OAI322x* OAI33x* OAI331x* OAI332x*}

# Registers as written
# Registers keep their names and polarity, including constant and duplicate ones, so that the
# sign-off RTL comparison and equivalence checking pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top lsv -parameter LANES=$lanes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Margin for layout
# Wires, repair and the scan swap cost time that the estimate does not see, so synthesis
# builds under a further 5% late derate on top of the SDC's.
set_layout_estimate -figures {derate 0.05}
synthesize -stages $out_dir/stages

write_netlist $out_dir/lsv.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.rpt
