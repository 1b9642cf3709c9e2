# ============================================================================
# route.tcl : detailed route, antennas, fill and final views
# ============================================================================

source flow/$::env(LEVEL)/setup.tcl
source flow/lib/route.tcl

open_routing_stage groute

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill goes in ahead of the router, which then keeps its wires clear of the
# decap cells' metal.
filler_placement $::fill_cells
connect_supplies
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
lassign [split $::signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
               -output_drc build/$::level/route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's LEF states no antenna rules and has no diode cell, so the check
# is kept as a gate and there is nothing to repair.
set antennas [check_antennas -report_file build/$::level/route_antenna.rpt]
if {$antennas > 0} {
  fault "$antennas antenna violations"
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
# The router writes its report of markers left at the end, empty when
# there are none.
set markers build/$::level/route_drc.rpt
if {[file exists $markers] && [file size $markers] > 0} {
  fault "router markers left, see $markers"
} else {
  puts "route: no router markers"
}
check_macros
check_supplies
check_port_buffers

# ----------------------------------------------------------------------------
# Routed views
# ----------------------------------------------------------------------------
# The parasitics are extracted from the DEF by the next make step, as
# sign-off extracts them, and the timing ECO reads both next.
close_stage routed
