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
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match fakeram* $master] && ![string match ICG* $master]} {
    lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
}
if {![llength $arrivals]} {
  fault "no register clock arrival could be read"
} else {
  set channel [open $views_dir/${::level}_$corner.arrival w]
  puts $channel [format "clk %.2f %d" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
  close $channel
}

write_timing_model -corner $corner -library_name ${::level}_$corner $views_dir/${::level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$::level.lef
}

if {[llength $::stage_faults]} {
  exit 1
}
