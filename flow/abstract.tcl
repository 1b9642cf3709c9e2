# ============================================================================
# abstract.tcl : LEF and Liberty views of a partition
# ============================================================================

source flow/$::env(LEVEL)/setup.tcl

# One corner a session: with both loaded, the fast view would carry the slow
# clock-to-output and hide hold misses at the top.
set corner $::env(CORNER)
read_kit_libs $::macros $::blocks $corner

# Views for the early checks come from the clock stage, those for the top's
# layout from the routed database.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "clock"}]
load_stage $stage

# The views are written without the port drivers, which would otherwise be
# counted into every arc. They carry the partition's own clock tree, so the
# top sees its real insertion delay.
set sdc_mode abstract
set ::clock_tree_built 1
read_constraints constraints/$::level.sdc
set_propagated_clock [all_clocks]
set_kit_parasitics
if {$stage eq "final"} {
  read_spef build/$::level/final.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -corner $corner -library_name ${::level}_$corner build/$::level/${::level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers build/$::level/$::level.lef
}

if {[llength $::stage_faults]} {
  exit 1
}
