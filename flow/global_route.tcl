# ============================================================================
# global_route.tcl : global route and timing repair of one level
# ============================================================================

source flow/$::env(LEVEL)/setup.tcl
source flow/lib/route.tcl

open_routing_stage clock

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
foreach {layers adjustment} $::route_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
set congestion build/$::level/groute_congestion.rpt
file delete $congestion

# The route is kept where overflow remains, so that its congestion report
# can be read. The make step behind this stage judges the overflow.
global_route -congestion_iterations 100 -congestion_report_file $congestion -allow_congestion -verbose

estimate_parasitics -global_routing
report_corners "global route"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
global_route -start_incremental
if {$::route_repair_design} {
  repair_design
}
repair_timing -setup -setup_margin $::route_setup_margin
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
check_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Gates and reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
check_constraints
check_supplies
check_port_buffers
report_stage_paths build/$::level/groute_paths.rpt
report_corners "repaired"
puts [format "area: %.0f um2 of standard cells, utilization %.1f%%, %.1f%% of cells SLVT" \
       [standard_cell_area] [expr {100 * [utilization]}] [expr {100 * [slvt_share]}]]

close_stage groute
