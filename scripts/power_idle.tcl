# Power of the final layout under a dumped window of the workload, TT corner
foreach name {POWER_LIBS POWER_ODB POWER_SPEF POWER_PORTS POWER_VCD POWER_SCOPE POWER_PERIOD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}

# Cells, layout and parasitics as the sign-off reads them
suppress_message STA 1212
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)
set divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

# Port loads and drivers only, no clock: every pin takes its activity from the dump
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)

# The dump reader needs a clock period. A virtual clock gives it one and reaches no pin, so that
# gated and stopped clocks keep the dump's activity.
create_clock -name workload -period $::env(POWER_PERIOD)
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power

# Totals over every leaf instance
set sums {0.0 0.0 0.0 0.0}
set pins 0
set annotated 0
set origins [dict create]
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {$cell in {fakeram_256x64 fakeregfile_64x64}} {
    puts "POWER macro [get_full_name $inst] $cell"
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set sums [lmap sum $sums part $power { expr {$sum + $part} }]
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin eq "vcd"} { incr annotated }
  }
}
dict for {origin count} $origins { puts "POWER origin $origin $count" }
foreach key {internal switching leakage total} sum $sums { puts "POWER $key $sum" }
puts "POWER pins $pins annotated $annotated"
puts "POWER DONE"
