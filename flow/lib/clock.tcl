# ============================================================================
# clock.tcl : clock tree, timing repair at both corners
# ============================================================================

# The tree is built on the register tree with its skew bounded, the SDC is
# read again once the tree exists (port budgets then follow the tree's mean
# arrival), and setup and hold are repaired with the fast corner loaded.
proc clock_stage {max_skew hold_margin} {
  read_kit_libs $::macros $::blocks {slow fast}
  load_stage spares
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
  check_port_buffers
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

# ----------------------------------------------------------------------------
# Partition clock balance
# ----------------------------------------------------------------------------
# The cores see the block as one, so the port budgets count from the mean of
# every register, the partitions' included, while the top's own constraints
# see only the top's registers. Each partition's clock pin hangs on a leaf
# buffer of its own, whose cell is chosen (with a second buffer in front
# where that helps) so that the partition's registers arrive at the top's
# mean at the slow and the fast corner, and the mean over every register
# with them. Only extracted wires give arrivals close enough for this, so
# it runs on the routed database.
proc pin_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 6 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "no rising arrival of clk at [get_full_name $pin] ($corner)"
  }
  expr {($early + $late) / 2}
}

# Mean arrival and count of a partition's registers from its clock pin, at
# the slew that the edge has there, from the table that its views wrote
proc block_registers {block corner {slew 0.0}} {
  set file build/$block/${block}_$corner.arrival
  if {![file exists $file]} {
    error "$file is missing"
  }
  set channel [open $file]
  set table {}
  foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line clock at mean count
    lappend table [list $at $mean]
  }
  close $channel
  set table [lsort -real -index 0 $table]
  lassign [lindex $table 0] low low_mean
  if {$slew <= $low || [llength $table] == 1} {
    return [list $low_mean $count]
  }
  foreach entry [lrange $table 1 end] {
    lassign $entry high high_mean
    if {$slew <= $high} {
      return [list [expr {$low_mean + ($high_mean - $low_mean) * ($slew - $low) / ($high - $low)}] $count]
    }
    lassign $entry low low_mean
  }
  return [list $low_mean $count]
}

proc pin_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -scenes $corner -digits 6 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> least greatest]} {
    error "no rising slew at [get_full_name $pin] ($corner)"
  }
  return $greatest
}

proc undo_clock_buffer {buffer} {
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $buffer ? [continue] : $iterm}}]
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

proc add_clock_buffer {inst master location} {
  sta::sta_to_db_inst [insert_buffer -load_pins [get_pins $inst/clk] -buffer_cell $master -location $location \
                         -buffer_name clkbuf_balance -net_name clknet_balance]
}

# Offset of a partition's register mean from the top's mean, at each corner
proc block_offsets {inst corners top_means} {
  set block [get_property [get_cells $inst] ref_name]
  set pin [get_pins $inst/clk]
  lmap corner $corners mean $top_means {
    expr {[pin_arrival $pin $corner] + [lindex [block_registers $block $corner [pin_slew $pin $corner]] 0] - $mean}
  }
}

proc balance_block_clocks {report spef} {
  set corners {slow fast}
  set top_means [lmap corner $corners {mean_clock_arrival clk $corner}]
  set top_count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match fakeram* $master] && ![string match ICG* $master]} {
      incr top_count
    }
  }
  set masters {}
  foreach drive {2 3 4 4f 6f 8 10 12f 16f} {
    foreach flavor {SL L R} {
      if {[llength [get_lib_cells -quiet */BUFx${drive}_ASAP7_75t_$flavor]]} {
        lappend masters BUFx${drive}_ASAP7_75t_$flavor
      }
    }
  }
  set fronts {{} BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_SL}
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # Every choice of each partition, with the offsets that it gives
  set partitions {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ni $::blocks} {
      continue
    }
    set inst [get_full_name $cell]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $inst/clk]] \
                                         -filter "direction == output"]]
    set original [get_property $driver ref_name]
    lassign [[sta::sta_to_db_inst $driver] getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set count [lindex [block_registers [get_property $cell ref_name] slow] 1]
    set choices [list [list $original {} [block_offsets $inst $corners $top_means]]]
    foreach front $fronts {
      set extra ""
      if {$front ne ""} {
        set extra [add_clock_buffer $inst $front $location]
        read_routed_parasitics $spef
      }
      foreach master $masters {
        replace_cell $driver $master
        lappend choices [list $master $front [block_offsets $inst $corners $top_means]]
      }
      replace_cell $driver $original
      if {$extra ne ""} {
        undo_clock_buffer $extra
        read_routed_parasitics $spef
      }
    }
    dict set partitions $inst [list $driver $original $location $count $choices 0]
  }

  # Each partition takes the choice that brings its own registers nearest
  # the top's mean at the worse of the two corners. Then the flat mean, a
  # weighted sum of these offsets, lies as near the top's as they do.
  set total [expr {$top_count + [tcl::mathop::+ {*}[lmap {inst entry} $partitions {lindex $entry 3}]]}]
  foreach inst [dict keys $partitions] {
    set entry [dict get $partitions $inst]
    set best 0
    set best_cost 1e9
    set index 0
    foreach choice [lindex $entry 4] {
      set cost [tcl::mathfunc::max {*}[lmap offset [lindex $choice 2] {expr {abs($offset)}}]]
      if {$cost < $best_cost - 0.05} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    dict set partitions $inst [lreplace $entry 5 5 $best]
  }

  # Apply and report
  set channel [open $report w]
  puts $channel [format "%-18s %-22s %-42s %16s %16s" Partition "Leaf buffer before" "After" "Slow (ps)" "Fast (ps)"]
  set sums {0 0}
  set before_sums {0 0}
  dict for {inst entry} $partitions {
    lassign $entry driver original location count choices picked
    lassign [lindex $choices $picked] master front
    replace_cell $driver $master
    if {$front ne ""} {
      add_clock_buffer $inst $front $location
      read_routed_parasitics $spef
    }
    set before [lindex $choices 0 2]
    set after [block_offsets $inst $corners $top_means]
    set sums [lmap sum $sums offset $after {expr {$sum + $count * $offset}}]
    set before_sums [lmap sum $before_sums offset $before {expr {$sum + $count * $offset}}]
    puts $channel [format "%-18s %-22s %-42s %+6.1f > %+6.1f %+6.1f > %+6.1f" $inst $original \
                     [expr {$front eq "" ? $master : "$master, then $front"}] \
                     [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
  }
  set flat_before [lmap sum $before_sums {expr {$sum / $total}}]
  set flat_after  [lmap sum $sums {expr {$sum / $total}}]
  puts $channel [format "%-18s %-22s %-42s %+6.1f > %+6.1f %+6.1f > %+6.1f" "flat mean" "" "" \
                   [lindex $flat_before 0] [lindex $flat_after 0] [lindex $flat_before 1] [lindex $flat_after 1]]
  close $channel
  puts [format "clock: flat mean %+.1f ps (slow), %+.1f ps (fast) from the top's mean, %+.1f and %+.1f before" \
          {*}$flat_after {*}$flat_before]
}
