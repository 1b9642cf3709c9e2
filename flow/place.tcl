# ============================================================================
# place.tcl : placement, scan stitching and repair of one level
# ============================================================================

source flow/$::env(LEVEL)/setup.tcl

read_kit_libs $::macros $::blocks slow
load_stage floorplan
read_constraints constraints/$::level.sdc
set_kit_parasitics
set_routing_layers -signal $::signal_layers -clock $::clock_layers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $::place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set domains {}
foreach {clock inputs outputs} $::scan_chains {
  lappend domains [scan_flops_of $clock] $inputs $outputs
}
stitch_chains $domains
puts "scan: [llength [scan_flops]] flops in [expr {[llength $::scan_chains] / 3}] domains stitched"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every port gets its own buffer, as sign-off asks of every level.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

# Repair can rebuild a port's buffer into the logic behind it, so such a
# port gets a buffer again, beside its pin.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach bterm [bare_ports] {
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell BUFx2_ASAP7_75t_R \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name port_buffer -net_name port_buffer
  puts "place: [$bterm getName] takes a port buffer again"
}
detailed_placement
optimize_mirroring
check_placement

# ----------------------------------------------------------------------------
# Gates and reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_constraints
check_macros
check_supplies
check_port_buffers

report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 \
  > build/$::level/place_paths.rpt
report_checks -path_delay max -through [all_inputs]  -group_path_count 5 -digits 1 >> build/$::level/place_paths.rpt
report_checks -path_delay max -to [all_outputs]      -group_path_count 5 -digits 1 >> build/$::level/place_paths.rpt
puts [format "timing: worst setup slack %.1f ps, tns %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts [format "area: %.0f um2 of standard cells, utilization %.1f%%, %.1f%% of cells SLVT" \
       [standard_cell_area] [expr {100 * [utilization]}] [expr {100 * [slvt_share]}]]

close_stage place
