# Worst paths of the routed layout by group, on the parasitics of the last whole sign-off
source [file join [file dirname [info script]] .. flow route_settings.tcl]

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Session
foreach name {PATHS_DEF PATHS_SIGNOFF PATHS_CORNER PATHS_MODE PATHS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
if {$corner ni {slow fast} || $mode ni {func bist shift}} {
  puts "FAIL no session for corner $corner and mode $mode"
  exit 1
}
set signoff_corner [dict get {slow SS fast FF} $corner]
set check [dict get {slow setup fast hold} $corner]
set delay_side [dict get {setup max hold min} $check]
set session ${corner}_$mode
set def_file $::env(PATHS_DEF)
set spef_file [file join $::env(PATHS_SIGNOFF) parasitics $signoff_corner.spef]
set report_file [file join $::env(PATHS_SIGNOFF) report.json]
# The speed grade's constraints: constraints/MODE.sdc at 1.1 GHz, MODE-1g2.sdc at 1.2 GHz
set sdc_file constraints/$mode[env_or PATHS_GRADE_SUFFIX ""].sdc
foreach file [list $def_file $spef_file $report_file $sdc_file] {
  if {![file exists $file]} {
    puts "FAIL $file is missing"
    exit 1
  }
}
file mkdir $::env(PATHS_OUT)
set started [clock seconds]

# Sign-off record
# The parasitics belong to the layout that the sign-off read, so the DEF must be that
# same file, which its report names with its sha256.
set report_channel [open $report_file]
set signoff_report [read $report_channel]
close $report_channel
set def_sum [lindex [exec sha256sum $def_file] 0]
# The report also names the start layout of an ECO, so the DEF is looked up by its own path.
set def_key [string map {. \\. / \\/} $def_file]
if {![regexp "\"$def_key\": \"(\[0-9a-f\]{64})\"" $signoff_report -> signoff_sum]} {
  fail "the sign-off report names no final DEF among its inputs"
} elseif {$signoff_sum ne $def_sum} {
  fail "$def_file is not the layout that the last sign-off read, so its parasitics do not belong to it"
}

# Design at one corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] $macro_libs] { read_liberty $lib }
read_def $def_file
read_spef $spef_file

set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $sdc_file
set sdc_text [sta::redirect_string_end]
foreach line [split $sdc_text "\n"] {
  if {[regexp {not found|no valid objects} $line]} { fail "constraint matches nothing: $line" }
}

# Groups
# Each row gives a group's name, the modes that have it, its title and the options of
# find_timing_paths. An option's value is {pins|ports|cells PATTERN ...}, and every
# pattern must match something. The exchange bus feeds the vector macros only while
# the collars pass the functional inputs, so in the BIST mode the collar group takes
# its place.
set setup_groups {
  overall {func bist} "Worst overall" {}
  coefficient_read {func bist} "Coefficient read through the page select" {
    -through {pins lane*.u_lane.coef*.u_coef_ram.u_macro/rd_out*}
    -to {pins lane*.u_lane.coefficient*/D}
  }
  row_update {func bist} "Row update (multipliers, adders, partial sums)" {
    -to {pins lane*.u_lane.u_product.*/D lane*.u_lane.u_scale.*/D
         lane*.u_lane.u_accumulate.*/D lane*.u_lane.u_row_add.*/D
         lane*.u_lane.long_ring*/D lane*.u_lane.sum_operand*/D
         lane*.u_lane.partial_*/D lane*.u_lane.tree_hold*/D}
  }
  exchange {func} "Exchange bus into the vector macros" {
    -from {cells u_exchange.*}
    -to {pins lane*.u_lane.u_vec_ram.u_macro/*_in*}
  }
  collar {bist} "BIST collars into the macro inputs" {
    -to {pins lane*.u_lane.*u_macro/*_in*}
  }
  stream_in {func bist} "Input stream in (s_axis_tdata, tvalid, tlast)" {
    -from {ports s_axis_tdata* s_axis_tvalid s_axis_tlast}
  }
  stream_ready {func bist} "Input stream ready out (s_axis_tready)" {
    -to {ports s_axis_tready}
  }
  stream_out {func bist} "Output stream out (m_axis_tdata, tvalid, tlast)" {
    -to {ports m_axis_tdata* m_axis_tvalid m_axis_tlast}
  }
  output_ready {func bist} "Output stream ready in (m_axis_tready)" {
    -from {ports m_axis_tready}
  }
  strobe {func bist} "Step strobe in (step_strobe)" {
    -from {ports step_strobe}
  }
  status {func bist} "Status out (status_*)" {
    -to {ports status_*}
  }
  scan_in {func bist} "Scan chain inputs (scan_in)" {
    -from {ports scan_in*}
  }
  scan_out {func bist} "Scan chain outputs (scan_out)" {
    -to {ports scan_out*}
  }
  bist_start {func bist} "BIST start in (bist_start)" {
    -from {ports bist_start}
  }
  bist_result {func bist} "BIST result out (bist_done, bist_pass)" {
    -to {ports bist_done bist_pass}
  }
  reset {func bist} "Reset pin to the synchronizer (rst_n)" {
    -from {ports rst_n}
  }
  clock_gating {func bist} "Clock-gate enables (ENA of the ICG cells)" {
    -to {pins */ENA}
  }
}
# In the shift mode scan_en holds every clock gate's test enable at 1, and this
# timer then passes no edge through the gate, so the macros and the gated
# registers are unclocked there and only the sign-off times them.
set hold_groups {
  overall {func bist shift} "Worst overall" {}
  macro_inputs {func bist} "Macro inputs" {
    -to {pins lane*.u_lane.*u_macro/*_in*}
  }
  scan_hops {func bist shift} "Scan-in hops (SI pins)" {
    -to {pins */SI}
  }
  data_pins {func bist shift} "Functional D pins" {
    -to {pins */D}
  }
}
set groups [expr {$check eq "setup" ? $setup_groups : $hold_groups}]

# Objects of one option's patterns, or nothing when a pattern matches nothing
proc lookup {group kind patterns} {
  set found {}
  set complete 1
  foreach pattern $patterns {
    switch $kind {
      pins { set matches [get_pins -quiet $pattern] }
      ports { set matches [get_ports -quiet $pattern] }
      cells { set matches [get_cells -quiet $pattern] }
      default { error "unknown object kind $kind" }
    }
    if {![llength $matches]} {
      fail "group $group: $kind $pattern match nothing"
      set complete 0
    }
    lappend found {*}$matches
  }
  return [expr {$complete ? $found : {}}]
}

# Report lines
# A report line is either a stage (a pin with its cell or port direction) or one of the
# labelled lines below. Any other line fails the session, so that a change of report
# layout can't drop lines from an excerpt unseen.
set labels {^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((propagated|ideal)\)|input external delay|output external delay|data arrival time|data required time|clock uncertainty|clock reconvergence pessimism|library (setup|hold) time|max_delay|min_delay|slack \((MET|VIOLATED)\))$}

proc classify {line} {
  if {[regexp {^(Startpoint|Endpoint): } $line]} { return head }
  if {[regexp {^\s+\(.*\)$} $line]} { return continuation }
  if {[regexp {^Path (Group|Type): } $line]} { return path }
  if {[string trim $line] eq ""} { return blank }
  if {[regexp {^\s+Cap\s+Slew\s+Delay\s+Time\s+Description$} $line]} { return columns }
  if {[regexp {^-+$} $line]} { return rule }
  if {![regexp {^\s*((?:-?[0-9]+\.[0-9]+\s+)*-?[0-9]+\.[0-9]+)\s+(?:[\^v]\s+)?(.*)$} $line -> numbers rest]} {
    return unknown
  }
  if {[regexp $::labels $rest]} { return label }
  if {[regexp {^\S+ \(\S+\)$} $rest]} { return stage }
  return unknown
}

proc numbers {line} {
  regexp {^\s*((?:-?[0-9]+\.[0-9]+\s+)*-?[0-9]+\.[0-9]+)} $line -> values
  return $values
}

# The excerpt keeps the start and end, the launch and capture figures, the first and last
# stage and the three slowest stages between them, and the slack.
proc excerpt {name text} {
  set section head
  set rows {}
  foreach line [split [string trimright $text] "\n"] {
    set kind [classify $line]
    switch $kind {
      unknown { fail "$name: report line not understood: $line"; continue }
      blank - path - continuation { continue }
      columns { set section data }
      rule {
        if {$section eq "capture"} { set section footer }
        if {$section ne "data"} { continue }
      }
    }
    lappend rows [list $section $kind $line]
    if {$section eq "data" && [string match "*data arrival time" $line]} { set section capture }
  }

  # The launching clock pin adds nothing, so a register's output pin counts as the first stage
  set stages {}
  set launch 1
  foreach row $rows {
    lassign $row section kind line
    if {$section ne "data" || $kind ne "stage"} { continue }
    set delay [lindex [numbers $line] end-1]
    if {$launch && $delay == 0} {
      lappend stages ""
    } else {
      lappend stages $delay
    }
    set launch 0
  }
  set first [expr {[lindex $stages 0] eq "" ? 1 : 0}]
  set middle [lsort -real -decreasing [lrange $stages $first+1 end-1]]
  set slow_limit [expr {[llength $middle] ? [lindex $middle [expr {min(2, [llength $middle] - 1)}]] : 0}]

  set kept {}
  set stage_index -1
  set skipped 0
  foreach row $rows {
    lassign $row section kind line
    if {$kind eq "stage" && $section eq "data"} {
      incr stage_index
      set delay [lindex $stages $stage_index]
      if {$delay eq ""} { continue }
      set edge [expr {$stage_index == $first || $stage_index == [llength $stages] - 1}]
      if {!$edge && $delay < $slow_limit} {
        set skipped 1
        continue
      }
    } elseif {$kind eq "stage" || ($section eq "footer" && ![string match "*slack (*" $line])} {
      continue
    } elseif {$kind eq "label" && [regexp {^\s*0\.00\s+\S+\s+clock } $line]} {
      continue
    }
    if {$skipped > 0} {
      lappend kept "                                  ..."
      set skipped 0
    }
    lappend kept $line
  }

  foreach needed {{^Startpoint: } {^Endpoint: } {data arrival time$} {data required time$} {slack \((MET|VIOLATED)\)$}} {
    if {[lsearch -regexp $kept $needed] < 0} { fail "$name: the report has no line matching $needed" }
  }
  return $kept
}

# Reference session
# A later mode's group whose worst path has the same ends and slack as in the
# reference session (the functional mode at the same corner) is listed without a
# second excerpt.
set reference {}
if {[info exists ::env(PATHS_REFERENCE)] && $::env(PATHS_REFERENCE) ne ""} {
  if {![file exists $::env(PATHS_REFERENCE)]} {
    fail "reference $::env(PATHS_REFERENCE) is missing"
  } else {
    set channel [open $::env(PATHS_REFERENCE)]
    foreach line [split [string trim [read $channel]] "\n"] {
      lassign [split $line "\t"] group start end slack
      dict set reference $group [list $start $end $slack]
    }
    close $channel
  }
}

# Worst path of each group
set full_report [open [file join $::env(PATHS_OUT) $session.rpt] w]
set table [open [file join $::env(PATHS_OUT) $session.tsv] w]
set results {}
foreach {name modes title options} $groups {
  if {$mode ni $modes} { continue }
  set arguments {}
  set searchable 1
  foreach {option value} $options {
    set objects [lookup $name [lindex $value 0] [lrange $value 1 end]]
    if {![llength $objects]} { set searchable 0 }
    lappend arguments $option $objects
  }
  if {!$searchable} { continue }
  set paths [find_timing_paths -path_delay $delay_side -group_path_count 1 -sort_by_slack {*}$arguments]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} { continue }
    if {$worst eq "" || $slack < [get_property $worst slack]} { set worst $path }
  }
  if {$worst eq ""} {
    fail "group $name matches no constrained path"
    continue
  }

  set slack [get_property $worst slack]
  set start_pin [get_property $worst startpoint]
  set end_pin [get_property $worst endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  if {[$start_pin is_top_level_port]} {
    set ends [list -from [get_ports $start]]
  } else {
    set ends [list -from [get_cells -of_objects $start_pin] -through $start_pin]
  }
  lappend ends -to $end_pin
  sta::redirect_string_begin
  report_checks -path_delay $delay_side {*}$ends -format full -fields {cap slew} -digits 2
  set text [sta::redirect_string_end]
  puts $full_report "== $name: $title\n$text"

  set lines [excerpt $name $text]
  set shown [lsearch -inline -regexp $lines {slack \(}]
  if {$shown eq "" || abs([lindex [numbers $shown] 0] - $slack) > 0.01} {
    fail "group $name: the printed path does not carry the slack found ([format %.2f $slack] ps)"
  }
  # Failing endpoints of the group and their summed slack (total negative slack). This
  # search frees the paths of the one above, so it comes after their last use.
  set failing 0
  set total_negative 0.0
  foreach path [find_timing_paths -path_delay $delay_side -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max 0 {*}$arguments] {
    set path_slack [get_property $path slack]
    if {![string is double -strict $path_slack] || $path_slack >= 0} { continue }
    incr failing
    set total_negative [expr {$total_negative + $path_slack}]
  }
  puts $table [join [list $name $start $end [format %.2f $slack] $failing [format %.2f $total_negative]] "\t"]
  set same ""
  set overall [lsearch -inline -index 0 $results overall]
  if {$overall ne "" && [lindex $overall 2] eq $start && [lindex $overall 3] eq $end} {
    set same "the worst path overall."
  } elseif {[dict exists $reference $name]} {
    lassign [dict get $reference $name] reference_start reference_end reference_slack
    if {$reference_start eq $start && $reference_end eq $end && abs($reference_slack - $slack) < 0.005} {
      set same "the same path and slack as in the functional mode."
    }
  }
  lappend results [list $name $title $start $end $slack $same $lines $failing $total_negative]
  puts [format "%-18s %9.2f ps  %6d failing  TNS %10.2f ps  %s to %s" $name $slack $failing $total_negative $start $end]
}
close $full_report
close $table

# Against the sign-off
# The sign-off lists register and output endpoints as separate items, and the smaller
# of the two is its worst path of the mode and corner.
set signoff_worst ""
foreach item [list $check output_$check] {
  set pattern "\"name\": \"$item/$mode/$signoff_corner\",\\s*\"status\": \"\[^\"\]*\",\\s*\"text\": \"(\[-+0-9.eE\]+) ns \[^\"\]*?, (\\S+) to (\\S+)\""
  if {![regexp $pattern $signoff_report -> value from to]} {
    fail "the sign-off report has no item $item/$mode/$signoff_corner"
    continue
  }
  set value [expr {$value * 1000.0}]
  if {$signoff_worst eq "" || $value < [lindex $signoff_worst 0]} { set signoff_worst [list $value $from $to] }
}

# Excerpts as reStructuredText
set titles {setup "Setup at the slow corner" hold "Hold at the fast corner"}
set mode_names {func "functional mode" bist "BIST mode" shift "scan shift"}
set heading "[dict get $titles $check], [dict get $mode_names $mode]"
set text [list $heading [string repeat ~ [string length $heading]] ""]
lappend text ".. list-table::" "   :header-rows: 1" "" \
  "   * - Group" "     - Startpoint" "     - Endpoint" "     - Slack (ps)" "     - Failing endpoints" \
  "     - TNS (ps)"
foreach result $results {
  lassign $result name title start end slack same lines failing total_negative
  lappend text "   * - $title" "     - ``$start``" "     - ``$end``" "     - [format %.2f $slack]" \
    "     - $failing" "     - [format %.2f $total_negative]"
}
lappend text ""
set overall [lsearch -inline -index 0 $results overall]
if {$signoff_worst ne "" && $overall ne ""} {
  lassign $signoff_worst value from to
  set difference [expr {[lindex $overall 4] - $value}]
  set path_note [expr {$from eq [lindex $overall 2] && $to eq [lindex $overall 3] ? "on the same path" : "on another path"}]
  lappend text [format "The sign-off's worst path of this mode and corner runs from ``%s`` to ``%s`` with %.2f ps of slack. This session finds %.2f ps (%+.2f ps) %s." \
    $from $to $value [lindex $overall 4] $difference $path_note] ""
}
foreach result $results {
  lassign $result name title start end slack same lines
  if {$same ne ""} {
    lappend text "$title: $same" ""
    continue
  }
  lappend text "$title:" "" ".. code-block:: text" ""
  foreach line $lines { lappend text "   $line" }
  lappend text ""
}
foreach {name modes title options} $groups {
  if {$mode in $modes && [lsearch -index 0 $results $name] < 0} { fail "section $name is missing from the excerpts" }
}
set channel [open [file join $::env(PATHS_OUT) $session.rst] w]
puts $channel [join $text "\n"]
close $channel

puts "session $session: [llength $results] groups in [expr {[clock seconds] - $started}] s"
if {$failures} {
  puts "worst_paths: $failures failed"
  exit 1
}
puts "worst_paths: passed"
