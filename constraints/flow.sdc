# Flow constraints at the 1.1 GHz grade, both at-speed modes at once
# Period and port budgets of the speed grade, from grade.tcl
set speed_grade 1g1
set at_speed 1
source [file join [file dirname [info script]] grade.tcl]
create_clock -name clk -period $grade_period [get_ports clk]

# scan_en, scan_mode and bist_mode are left free here, so that synthesis and repair see the
# functional, BIST and scan paths together. Shift paths then get hold repair at the full clock
# rate, which covers the slower shift clock.

# Once the tree is built, repair also meets the hold that scan capture asks of rst_n (common.sdc).
# Synthesis and placement see the reset as before.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set reset_hold_timed 1
}
source [file join [file dirname [info script]] common.sdc]

# Static test controls
# scan_en and scan_mode are held at a constant in every mode that sign-off times (case
# analysis in each mode's file), and the tester changes them
# only with the clock stopped. Their paths are cut here so that repair does not chase
# a full-rate path that no mode has, such as scan_en at the test pins of the clock gates.
# Their nets still get buffered for slew and load. bist_mode is timed like every other input.
set_false_path -from [get_ports {scan_en scan_mode}]
