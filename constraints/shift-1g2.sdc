# Scan shift at 100 MHz, 1.2 GHz grade
# Period and port budgets of the speed grade, from grade.tcl
set speed_grade 1g2
set at_speed 0
source [file join [file dirname [info script]] grade.tcl]
create_clock -name clk -period 10000 [get_ports clk]

# Shift holds the scan controls high while the clock runs at the tester's rate.
# Every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Test mode stays on through the shift
set_case_analysis 1 [get_ports scan_mode]
# Memory collars pass the functional inputs
set_case_analysis 0 [get_ports bist_mode]

source [file join [file dirname [info script]] common.sdc]
