# ============================================================================
# clock.tcl : clock tree, timing repair at both corners
# ============================================================================

# The tree is built on the register tree with its skew bounded, the SDC is
# read again once the tree exists (port budgets then follow the tree's mean
# arrival), and setup and hold are repaired with the fast corner loaded.
proc clock_stage {max_skew hold_margin} {
  read_kit_libs $::macros $::blocks {slow fast}
  load_stage place
  read_constraints constraints/$::level.sdc
  set_kit_parasitics
  set_routing_layers -signal $::signal_layers -clock $::clock_layers

  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
                       -max_skew $max_skew
  set ::clock_tree_built 1
  read_constraints constraints/$::level.sdc
  set_propagated_clock [all_clocks]

  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement

  estimate_parasitics -placement
  check_constraints
  check_macros
  check_supplies
  report_clock_skew                          > build/$::level/clock_skew.rpt
  report_checks -path_delay max -group_path_count 20 -digits 1 > build/$::level/clock_paths.rpt
  report_checks -path_delay min -group_path_count 20 -digits 1 >> build/$::level/clock_paths.rpt
  puts [format "timing: worst setup slack %.1f ps, tns %.1f ps, worst hold slack %.1f ps (slow), %.1f ps (fast)" \
         [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
         [corner_hold_slack slow] [corner_hold_slack fast]]
  puts [format "area: %.0f um2 of standard cells, utilization %.1f%%, %.1f%% of cells SLVT" \
         [standard_cell_area] [expr {100 * [utilization]}] [expr {100 * [slvt_share]}]]
  close_stage clock
}

# Worst hold slack at one corner, read from the end-point report
proc corner_hold_slack {corner} {
  sta::redirect_string_begin
  report_checks -path_delay min -corner $corner -format end -digits 1
  set log [sta::redirect_string_end]
  set worst 1e9
  foreach line [split $log "\n"] {
    if {[regexp {\s-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
