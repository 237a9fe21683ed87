# Layout steps that use the router's own commands

# Extraction for timing with the kit's rules
proc flow_extract {} {
  extract_parasitics -for_timing -ext_model_file $::rc_rules
}

# Wire estimates that follow extraction with the kit's rules
proc flow_estimate_from_rules {} {
  set_extraction_rules_file $::rc_rules
}

# Check that every routed net is connected
proc flow_check_wiring {} {
  check_wiring
}

# Worst failing paths by register, as a table
proc flow_failing_paths {file} {
  report_failing_paths -format tsv -max_count 40 -file $file
}

# Repair on the routed database: resize and buffer, route the changed nets
# again, extract, and keep a round only when it gains
proc flow_routed_repair {rounds setup_margin hold_margin drc_report} {
  repair_routed_timing -rounds $rounds \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::rc_rules] \
    -route_args [list -output_drc $drc_report]
}

# Detailed route of a metal-only ECO's nets. Antennas are cured with metal
# alone, because the default cure may add cells.
proc flow_route_metal_eco {drc_report iterations} {
  detailed_route -output_drc $drc_report -droute_end_iter $iterations \
    -bridge_antennas -verbose 1
}

# Register and clock gate inputs reached from the given pins over any delay arc
proc flow_endpoints_reached {pins} {
  get_fanout -from $pins -endpoints_only -trace_arcs all
}
