# Flat timing of a netlist at one corner, written as a report for the view checks
source [file join [file dirname [info script]] .. flow route_settings.tcl]

foreach name {VIEW_NETLIST VIEW_SPEF VIEW_SDC VIEW_CORNER VIEW_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set report [open $::env(VIEW_REPORT) w]

# Captured output of a command, one line a message
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} error]
  set text [sta::redirect_string_end]
  if {$failed} { append text "\nError: $error" }
  return [string trim $text]
}

switch $::env(VIEW_CORNER) {
  slow { set corner_libs [concat $slow_libs $macro_libs] }
  fast { set corner_libs [concat $fast_libs $macro_libs] }
  default { error "unknown corner $::env(VIEW_CORNER)" }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $corner_libs { read_liberty $lib }
read_verilog $::env(VIEW_NETLIST)
link_design lsv

puts $report "== spef"
puts $report [captured [list read_spef $::env(VIEW_SPEF)]]

# Messages of the constraints, read into this session alone
set ::clock_tree_built 1
puts $report "== sdc"
puts $report [captured [list read_sdc $::env(VIEW_SDC)]]

puts $report "== slack"
puts $report [format "setup %.3f" [sta::worst_slack -max]]
puts $report [format "hold %.3f" [sta::worst_slack -min]]

# Port groups by budget, each with its worst path both ways. rst_n has a bound
# of its own but in scan capture, whose constraints time it as a tester input.
# A test control goes without a budget only where the mode holds it by case
# analysis, so a scan control left unheld shows up as a port in no group.
# bist_mode is held in scan shift and capture, and has the south edge's budget
# in the functional and BIST modes.
if {[info exists ::env(VIEW_PORTS)] && $::env(VIEW_PORTS)} {
  set port_groups {
    stream_in        in  {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}
    stream_in_ready  out {s_axis_tready}
    stream_out       out {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}
    stream_out_ready in  {m_axis_tready}
    step_strobe      in  {step_strobe}
    status           out {status_*}
    scan_in          in  {scan_in[*]}
    scan_out         out {scan_out[*]}
    bist_start       in  {bist_start}
    bist_result      out {bist_done bist_pass}
  }
  set unbudgeted {clk}
  if {[info exists ::reset_from_tester] && $::reset_from_tester} {
    lappend port_groups reset in {rst_n}
  } else {
    lappend unbudgeted rst_n
  }
  foreach control {scan_en scan_mode bist_mode} {
    set held [sta::pin_case_logic_value [sta::get_port_pin [get_ports $control]]]
    if {$held in {0 1}} {
      lappend unbudgeted $control
    } elseif {$control eq "bist_mode"} {
      lappend port_groups bist_mode in {bist_mode}
    }
  }

  puts $report "== ports"
  set grouped {}
  foreach {name direction patterns} $port_groups {
    foreach port [get_ports $patterns] { dict set grouped [get_full_name $port] $name }
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    set port_name [get_full_name $port]
    set direction [get_property $port direction]
    if {[dict exists $grouped $port_name]} {
      puts $report "$port_name $direction [dict get $grouped $port_name]"
    } elseif {$port_name in $unbudgeted} {
      puts $report "$port_name $direction none"
    } else {
      puts $report "$port_name $direction ungrouped"
    }
  }

  foreach {name direction patterns} $port_groups {
    set ends [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach side {max min} {
      puts $report "== group $name $direction $side"
      puts $report [captured [list report_checks -path_delay $side $ends [get_ports $patterns] \
        -format full_clock_expanded -fields {slew cap} -digits 3]]
    }
  }

  puts $report "== latency"
  puts $report [captured {report_clock_latency -digits 3}]
}

puts $report "== end"
close $report
