# Functional mode at the 1.2 GHz grade
# Period and port budgets of the speed grade, from grade.tcl
set speed_grade 1g2
set at_speed 1
source [file join [file dirname [info script]] grade.tcl]
create_clock -name clk -period $grade_period [get_ports clk]

# The scan controls are static pins, and in this mode they stay at their functional values.
# Scan muxes select functional data
set_case_analysis 0 [get_ports scan_en]
# Clock gates and the reset follow the functional logic
set_case_analysis 0 [get_ports scan_mode]
# bist_mode is an input like any other: the chip may change it in this mode, and its register
# switches the collars, so the paths of both collar inputs are timed.

source [file join [file dirname [info script]] common.sdc]
