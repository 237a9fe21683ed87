# Cells with one net on two inputs
# Buffer removal in repair can merge two copies of a signal that synthesis had
# put on two inputs of one gate through parallel buffers. The router's timer
# joins such inputs when it writes the timing models, so the second pin gets a
# buffer of its own again, beside the gate. Flops are left to the scan order.
proc split_joined_inputs {stage} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] || [$inst isDoNotTouch]} { continue }
    set seen [dict create]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      set name [$net getName]
      if {![dict exists $seen $name]} {
        dict set seen $name 1
        continue
      }
      set buffer_name joined_split_${stage}_$count
      set buffer [odb::dbInst_create $block $master $buffer_name]
      set split_net [odb::dbNet_create $block ${buffer_name}_net]
      foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} { $pin connect $net }
        if {[$pin isOutputSignal]} { $pin connect $split_net }
      }
      $iterm disconnect
      $iterm connect $split_net
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts "joined inputs: [$inst getName] [[$iterm getMTerm] getName] moved from [$net getName] to $buffer_name"
      incr count
    }
  }
  puts "joined inputs: $count pins split at $stage"
  global_connect
}
