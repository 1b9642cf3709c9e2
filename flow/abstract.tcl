# ============================================================================
# abstract.tcl : LEF and Liberty views of a partition
# ============================================================================

source flow/$::env(LEVEL)/setup.tcl

# Folders
# The hand-off reads each design's database from its own folder and writes
# the views into another. A top's blocks are read from beside its views.
set source_dir [expr {[info exists ::env(VIEWS_FROM)] ? $::env(VIEWS_FROM) : "build/$::level"}]
set views_dir  [expr {[info exists ::env(VIEWS_DIR)]  ? $::env(VIEWS_DIR)  : "build/$::level"}]
set sdc_file   [expr {[info exists ::env(VIEWS_SDC)]  ? $::env(VIEWS_SDC)  : "constraints/$::level.sdc"}]

# One corner a session: with both loaded, the fast view would carry the slow
# clock-to-output and hide hold misses at the top.
set corner $::env(CORNER)
read_kit_libs $::macros {} $corner
foreach block $::blocks {
  read_liberty -corner $corner [file dirname $views_dir]/$block/${block}_$corner.lib
}

# Views for the early checks come from the clock stage, those for the top's
# layout from the routed database.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "clock"}]
read_db $source_dir/$stage.odb

# The views are written without the port drivers, which would otherwise be
# counted into every arc. They carry the partition's own clock tree, so the
# top sees its real insertion delay.
set sdc_mode abstract
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_kit_parasitics
if {$stage eq "final"} {
  read_spef $source_dir/final.spef
} else {
  estimate_parasitics -placement
}

file mkdir $views_dir

# Mean clock arrival at the registers, from the clock pin, for the top's
# tree: memories and clock gates are no registers here, as in the budgets.
# It grows with the edge's slew at the pin (about 8 ps at 40 ps at SS), so
# it is written for a range of slews.
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match fakeram* $master] && ![string match ICG* $master]} {
    lappend registers $pin
  }
}
if {![llength $registers]} {
  fault "no register clock arrival could be read"
} else {
  set channel [open $views_dir/${::level}_$corner.arrival w]
  foreach slew {0 10 20 30 40 60 80} {
    set_input_transition $slew [get_ports clk]
    set arrivals [lmap pin $registers {
      expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
    }]
    puts $channel [format "clk %d %.2f %d" $slew [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
                     [llength $arrivals]]
  }
  close $channel
  set_input_transition 0 [get_ports clk]
}

write_timing_model -corner $corner -library_name ${::level}_$corner $views_dir/${::level}_$corner.lib
# Sign-off's IR-drop check at the top draws a block's current at the centre
# of each of its supply pin shapes. The partition draws it all along its M6
# straps, so each strap is written as abutting pieces of at most 16 um.
proc split_supply_pins {lef length} {
  set channel [open $lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set supply ""
  set pieces 0
  set written {}
  foreach line $lines {
    if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line -> name]} {
      set supply $name
    } elseif {$supply ne "" && [regexp "^\\s*END $supply\\s*\$" $line]} {
      set supply ""
    }
    if {$supply ne "" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1] \
        && $x1 - $x0 > $length} {
      set count [expr {int(ceil(($x1 - $x0) / $length))}]
      set step [expr {($x1 - $x0) / $count}]
      for {set index 0} {$index < $count} {incr index} {
        set left  [expr {$index == 0 ? $x0 : round(1000 * ($x0 + $index * $step)) / 1000.0}]
        set right [expr {$index == $count - 1 ? $x1 : round(1000 * ($x0 + ($index + 1) * $step)) / 1000.0}]
        lappend written [format "%sRECT  %s %s %s %s ;" $indent $left $y0 $right $y1]
      }
      incr pieces $count
      continue
    }
    lappend written $line
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $written "\n"]
  close $channel
  return $pieces
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$::level.lef
  puts "views: supply pins written as [split_supply_pins $views_dir/$::level.lef 16.0] pieces"
}

if {[llength $::stage_faults]} {
  exit 1
}
