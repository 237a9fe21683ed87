# Memory BIST at speed at the 1.2 GHz grade
# Period and port budgets of the speed grade, from grade.tcl
set speed_grade 1g2
set at_speed 1
source [file join [file dirname [info script]] grade.tcl]
create_clock -name clk -period $grade_period [get_ports clk]

# Scan muxes select functional data
set_case_analysis 0 [get_ports scan_en]
# Clock gates and the reset follow the functional logic
set_case_analysis 0 [get_ports scan_mode]
# bist_mode is timed as in the functional mode, since the chip raises and lowers it at speed

source [file join [file dirname [info script]] common.sdc]
