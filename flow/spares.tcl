# ============================================================================
# spares.tcl : spare cell groups of one level
# ============================================================================

source flow/$::env(LEVEL)/setup.tcl
source flow/lib/spares.tcl

read_kit_libs $::macros $::blocks slow
load_stage place
read_constraints constraints/$::level.sdc
set_kit_parasitics

# ----------------------------------------------------------------------------
# Anchors
# ----------------------------------------------------------------------------
# Each group's place is found from the logic that it serves. The grid of the
# even spread counts only after the named groups, whose places it keeps away
# from.
set groups {}
set taken {}
foreach {group query} $::spare_groups {
  set arguments [lrange $query 1 end]
  switch -- [lindex $query 0] {
    registers    { set anchor [register_anchor {*}$arguments] }
    macro_inputs { set anchor [macro_input_anchor {*}$arguments] }
    ports        { set anchor [port_anchor {*}$arguments] }
    spread {
      set index 0
      foreach anchor [spread_anchors {*}$arguments $taken] {
        lappend groups ${group}[incr index] $anchor
      }
      continue
    }
    default      { error "unknown spare query [lindex $query 0]" }
  }
  lappend groups $group $anchor
  lappend taken $anchor
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------
insert_spare_groups $groups clk
connect_supplies
check_supplies
check_macros

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spares
  }
}
puts [format "spares: %d cells in %d groups" $spares [expr {[llength $groups] / 2}]]
puts [format "area: %.0f um2 of standard cells, utilization %.1f%%, %.1f%% of cells SLVT" \
       [standard_cell_area] [expr {100 * [utilization]}] [expr {100 * [slvt_share]}]]

close_stage spares
