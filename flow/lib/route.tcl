# ============================================================================
# route.tcl : routing stage set-up and timing summary
# ============================================================================

# Each threshold flavor has its own implant, so a gap beside an LVT or SLVT
# cell needs fill of the same flavor.
set ::fill_cells {}
foreach flavor {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend ::fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

# Both corners, the constraints against the built tree, and the level's layers
proc open_routing_stage {stage} {
  read_kit_libs $::macros $::blocks {slow fast}
  load_stage $stage
  set ::clock_tree_built 1
  read_constraints constraints/$::level.sdc
  set_propagated_clock [all_clocks]
  set_kit_parasitics
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc report_corners {label} {
  puts [format "timing: %s, setup %.1f ps (slow), %.1f ps (fast), tns %.1f ps, hold %.1f ps (slow), %.1f ps (fast)" $label \
         [worst_slack -corner slow -max] [worst_slack -corner fast -max] [total_negative_slack -corner slow -max] \
         [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
}

proc report_stage_paths {file} {
  report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $file
  report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# The extracted wires are read for each corner in turn.
proc read_routed_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
