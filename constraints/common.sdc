# Constraints shared by every mode, in ps and fF

# Clock
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The two macros have a typical view only, so their own delays are derated by 10%.
set macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Port budgets (grade.tcl) count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Input stream, west edge
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -max $budget(stream_in) $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max $budget(stream_in) [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Output stream, east edge
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -max $budget(stream_out) $stream_out
set_output_delay {*}$outside -min 0 $stream_out
set_input_delay {*}$outside -max $budget(stream_out) [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# Step strobe and status, north edge
set_input_delay {*}$outside -max $budget(strobe) [get_ports step_strobe]
set_input_delay {*}$outside -min 0 [get_ports step_strobe]
set status [get_ports {status_busy status_done status_fallback status_error}]
set_output_delay {*}$outside -max $budget(status) $status
set_output_delay {*}$outside -min 0 $status

# Scan and BIST, south edge
set test_in [get_ports {scan_en scan_mode scan_in[*] bist_mode bist_start}]
set_input_delay {*}$outside -max $budget(test) $test_in
set_input_delay {*}$outside -min 0 $test_in
set test_out [get_ports {scan_out[*] bist_done bist_pass}]
set_output_delay {*}$outside -max $budget(test) $test_out
set_output_delay {*}$outside -min 0 $test_out

# Reset
if {[info exists reset_from_tester] && $reset_from_tester} {
    # Scan capture: scan_mode bypasses the synchronizer, so rst_n reaches the registers'
    # synchronous reset logic straight from the pin, and the tester drives it as it drives every
    # other input. It gets the north edge's input budget (that of step_strobe, the block's
    # largest) and a minimum of 0, so that setup and hold are checked at every corner.
    set_input_delay {*}$outside -max $budget(strobe) [get_ports rst_n]
    set_input_delay {*}$outside -min 0 [get_ports rst_n]
} else {
    # rst_n is asynchronous at the pin and feeds only the two-flop synchronizer. It gets a bound of one
    # functional period from the pin to the first stage in place of a port budget.
    set_max_delay -ignore_clock_latency $grade_period -from [get_ports rst_n]
    if {[info exists reset_hold_timed] && $reset_hold_timed} {
        # The layout meets the hold that scan capture asks of rst_n as a tester input, with a
        # minimum of 0, so that repair delays the pin's short path into the synchronizer.
        set_input_delay {*}$outside -min 0 [get_ports rst_n]
    } else {
        # The synchronizer resolves any arrival time, so the pin has no hold requirement.
        set_false_path -hold -from [get_ports rst_n]
    }
}
