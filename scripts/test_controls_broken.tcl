# Broken copies of a layout for check_test_controls_bad
foreach name {CHECK_ODB CHECK_COPY CHECK_BREAK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

proc first_cell_below {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getInst] }
  }
  error "net [$net getName] drives no cell"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  error "[$inst getName] has no output"
}

switch $::env(CHECK_BREAK) {
  inverters {
    # scan_en's trunk and its first tap become inverters, which keeps every
    # load's polarity. Their pins lie elsewhere than the buffers', so the
    # wires of the three nets at them go, and the copy is timed on the
    # global route.
    set port_buffer [first_cell_below [[$block findBTerm scan_en] getNet]]
    set trunk [first_cell_below [output_net $port_buffer]]
    set tap [first_cell_below [output_net $trunk]]
    set inverter [[ord::get_db] findMaster INVx13_ASAP7_75t_R]
    foreach inst [list $trunk $tap] {
      set was [[$inst getMaster] getName]
      if {![string match BUF* $was]} { error "[$inst getName] is $was, no buffer" }
      $inst setDoNotTouch 0
      $inst swapMaster $inverter
      puts "[$inst getName]: $was turned into [$inverter getName]"
    }
    foreach net [list [output_net $port_buffer] [output_net $trunk] [output_net $tap]] {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  reset_names {
    # The reset bypass gates lose the net names that mark them, so that they
    # are judged by the registers that they reach, as a gate merged into the
    # reset logic would be
    foreach name {u_sync.pin_reset_n u_sync.synced_reset_n} {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "no net $name" }
      $net rename ${name}_unmarked
      puts "$name renamed"
    }
  }
  default { error "CHECK_BREAK is $::env(CHECK_BREAK), not inverters or reset_names" }
}
write_db $::env(CHECK_COPY)
