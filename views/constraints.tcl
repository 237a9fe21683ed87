# Self-contained constraints of one mode for chip integration
source [file join [file dirname [info script]] .. flow route_settings.tcl]

set mode $::env(VIEW_MODE)
set grade $::env(VIEW_GRADE)
set project_sdc [file normalize $::env(VIEW_PROJECT_SDC)]

# Routed layout at the slow corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

# The mode's own constraints choose the register that the port budgets count
# from. The session runs in the sign-off's timer at the slow corner, because the
# router's timer spreads early and late clock arrivals differently and picked
# a register whose late arrival was 2.7 ps earlier.
set ::clock_tree_built 1
read_sdc $project_sdc

# Commands of a text, with comments and blank lines as commands of their own
proc read_commands {text origin} {
  set lines [split [string trimright $text "\n"] "\n"]
  set commands {}
  set pending ""
  foreach line $lines {
    append pending $line
    if {[info complete "$pending\n"]} {
      lappend commands $pending
      set pending ""
    } else {
      append pending "\n"
    }
  }
  if {$pending ne ""} { error "$origin ends inside a command" }
  return $commands
}

# Object and option lists held in variables are written out in full, and the
# grade's figures (grade_period, budget(GROUP)) as the numbers that read_sdc gave
# them in this session
proc expand {command} {
  set pattern {(?:\{\*\})?\$([A-Za-z_][\w:]*)(?:\((\w+)\))?}
  set matches [regexp -all -inline -indices $pattern $command]
  # Replaced from the last one back, so that the earlier ranges hold
  for {set index [expr {[llength $matches] - 3}]} {$index >= 0} {incr index -3} {
    lassign [lrange $matches $index [expr {$index + 2}]] whole name key
    set name [string range $command {*}$name]
    set key [expr {[lindex $key 0] < 0 ? "" : [string range $command {*}$key]}]
    set variable [expr {$key eq "" ? "::$name" : "::${name}($key)"}]
    if {$key eq "" && [dict exists $::expansions $name]} {
      set text [dict get $::expansions $name]
    } elseif {[info exists $variable] && [string is double -strict [set $variable]]} {
      set text [set $variable]
    } else {
      error "no value known for [string range $command {*}$whole] in: $command"
    }
    set command [string replace $command {*}$whole $text]
  }
  return $command
}

# Reference pin by its name
proc reference_text {words} {
  set text {}
  foreach {option value} $words {
    if {$option eq "-reference_pin"} {
      set name [get_full_name $value]
      if {[llength [get_pins -quiet $name]] != 1} { error "reference pin $name is not found by name" }
      lappend text -reference_pin "\[get_pins {$name}\]"
    } else {
      lappend text $option $value
    }
  }
  return [join $text]
}

# Branch of an if command that the session took
proc taken_branch {command} {
  set rest [lrange $command 1 end]
  while {[llength $rest]} {
    if {[llength $rest] == 1} { return [lindex $rest 0] }
    lassign $rest condition body
    if {[uplevel #0 [list expr $condition]]} { return $body }
    set rest [lrange $rest 2 end]
    switch -- [lindex $rest 0] {
      elseif { set rest [lrange $rest 1 end] }
      else { set rest [lrange $rest 1 end] }
      "" { return "" }
      default { error "if command not understood: $command" }
    }
  }
  return ""
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

set expansions {}
proc flatten {text origin} {
  set lines {}
  foreach command [read_commands $text $origin] {
    set trimmed [string trim $command]
    if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
      lappend lines $command
    } elseif {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\.tcl\]$} $trimmed]} {
      # grade.tcl is Tcl, not SDC, and read_sdc has already run it
      if {[info exists ::speed_grade]} {
        lappend lines "# Grade $::speed_grade: functional period $::grade_period ps, budgets and reset bound as numbers below"
      } else {
        lappend lines "# The same at every grade, with the budgets as numbers below"
      }
    } elseif {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $trimmed -> name]} {
      set path [file join [file dirname $origin] $name]
      lappend lines {*}[flatten [read_file $path] $path]
    } elseif {[regexp {^set \w+ [\w.]+$} $trimmed]} {
      # Settings for grade.tcl and the conditions below, which this session resolves
      continue
    } elseif {[regexp {^source /\S+$} $trimmed]} {
      # The helper only defines the mean-arrival procedures, resolved below
      continue
    } elseif {[regexp {^set (\w+) \[at_mean_arrival \w+\]$} $trimmed -> name]} {
      dict set ::expansions $name [reference_text [set ::$name]]
      lappend lines "# The register clock pin nearest that mean at the slow corner stands for it"
    } elseif {[regexp {^set (\w+) (\[get_\w+ .*\])$} $trimmed -> name text]} {
      dict set ::expansions $name $text
    } elseif {[regexp {^if\s} $trimmed]} {
      # Conditions are taken as the variables stand after read_sdc, which for the
      # project's files are set before their first use
      set body [join [lmap line [split [taken_branch $trimmed] "\n"] { string trim $line }] "\n"]
      lappend lines {*}[flatten [string trim $body "\n"] $origin]
    } else {
      lappend lines [expand $command]
    }
  }
  return $lines
}

set lines [flatten [read_file $project_sdc] $project_sdc]
set handle [open $::env(VIEW_SDC) w]
# A mode that sets no grade (scan capture) writes the same file for every grade
if {[info exists ::speed_grade]} {
  puts $handle "# lsv, $mode mode at the $grade grade, routed layout, in ps and fF"
} else {
  puts $handle "# lsv, $mode mode at every grade, routed layout, in ps and fF"
}
puts $handle "set_units -time ps -capacitance fF"
puts $handle ""
puts $handle [join $lines "\n"]
close $handle
