# ============================================================================
# final_report.tcl : slack and area of the final database
# ============================================================================

source flow/$::env(LEVEL)/setup.tcl
source flow/lib/route.tcl

read_kit_libs $::macros $::blocks {slow fast}
load_stage final
set_kit_parasitics
read_routed_parasitics build/$::level/final.spef
set ::clock_tree_built 1
read_constraints constraints/$::level.sdc
set_propagated_clock [all_clocks]
read_routed_parasitics build/$::level/final.spef

report_stage_paths build/$::level/final_paths.rpt
report_corners "extracted"
puts [format "area: %.0f um2 of standard cells, utilization %.1f%%, %.1f%% of cells SLVT" \
       [standard_cell_area] [expr {100 * [utilization]}] [expr {100 * [slvt_share]}]]
