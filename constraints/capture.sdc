# Scan capture at the tester's 100 MHz clock, for both speed grades
# Nothing in this mode depends on the speed grade: the clock is the tester's, the port
# budgets are the fixed 1.1 GHz ones that grade.tcl gives a mode at the tester's clock, and rst_n is
# timed as a tester input instead of being bound to the functional period. One file
# therefore serves both grades.
set at_speed 0
source [file join [file dirname [info script]] grade.tcl]
create_clock -name clk -period 10000 [get_ports clk]

# Capture takes one edge with scan_en low between the load and the unload of a pattern.
# Every scan flop takes its functional data, and the clock gates follow their functional enables
set_case_analysis 0 [get_ports scan_en]
# Test mode stays on, so the reset synchronizer is bypassed and rst_n comes from the pin
set_case_analysis 1 [get_ports scan_mode]
# Memory collars pass the functional inputs
set_case_analysis 0 [get_ports bist_mode]

# rst_n is timed as a tester input (common.sdc)
set reset_from_tester 1
source [file join [file dirname [info script]] common.sdc]
