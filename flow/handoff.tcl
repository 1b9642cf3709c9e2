# ============================================================================
# handoff.tcl : mode constraints of a routed level
# ============================================================================

source flow/$::env(LEVEL)/setup.tcl

set source_dir $::env(VIEWS_FROM)
set views_dir  $::env(VIEWS_DIR)
set mode       $::env(MODE)

# ----------------------------------------------------------------------------
# Views and database
# ----------------------------------------------------------------------------
# The port budgets take their reference register from the clock arrivals at
# both corners, as the routing stages did, so the written file names the
# register that the level was closed against.
set corners {slow fast}
read_kit_libs $::macros {} $corners
foreach corner $corners {
  foreach block $::blocks {
    read_liberty -corner $corner [file dirname $views_dir]/$block/${block}_$corner.lib
  }
}
read_db $source_dir/final.odb

# The parasitics come ahead of the constraints, because the reference
# register is chosen as the SDC is read.
foreach corner $corners {
  read_spef -corner $corner $source_dir/final.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints constraints/${::level}_$mode.sdc
set_propagated_clock [all_clocks]

file mkdir $views_dir
write_sdc $views_dir/${::level}_$mode.sdc
puts "handoff: wrote $views_dir/${::level}_$mode.sdc"

if {[llength $::stage_faults]} {
  exit 1
}
