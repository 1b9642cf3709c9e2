# ============================================================================
# floorplan.tcl : program table outline, macros, pins, taps, grid and scan
# ============================================================================

source flow/program_table/setup.tcl

read_kit_lefs $::macros $::blocks
read_kit_libs $::macros $::blocks slow
read_verilog build/program_table/synth.v
link_design program_table
read_constraints constraints/program_table.sdc

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The four table macros form two mirrored pairs along the north edge and set
# the width, with row pieces beside them wider than an empty channel. The
# AXI4 logic lies below them on the west, toward the die edge, and the merge
# table and fill path on the east, toward the L1.5. The height is what 54%
# utilization of the final database asks, and at least the macros and one
# band of logic.
set table [macros_of fakeram_256x64]
lassign [master_size fakeram_256x64] table_width table_height

set pair_width [expr {2 * $table_width + $pin_channel}]
set row_width  [expr {2 * $pair_width + 2 * $keep_out}]
set core_width [expr {ceil(($row_width + 2 * ($empty_channel + 2 * $keep_out)) / $site_width) * $site_width}]

set cell_area   [expr {([standard_cell_area] + [scan_growth]) * $final_growth}]
set blocked     [expr {($row_width + 2 * $keep_out) * ($table_height + $keep_out)}]
set core_height [expr {($cell_area / $utilization + $blocked) / $core_width}]
set core_height [expr {max($core_height, $table_height + $logic_least)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_height  [expr {$core_height + 2 * $core_margin}]

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
                     -die_area  [list 0 0 [expr {$x1 + $core_margin}] $die_height] \
                     -core_area [list $x0 $y0 $x1 $y1]
source $::platform/openRoad/make_tracks.tcl

puts [format "outline: core %.2f x %.2f um, cell area %.0f um2" $core_width $core_height $cell_area]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The pairs are centred on the north edge, flush with it so that no thin row
# is left above them.
set table_y [expr {$y1 - $table_height}]
set x [expr {$x0 + [snap [expr {($core_width - $row_width) / 2}] $site_width]}]
foreach {west east} $table {
  set x [expr {[place_pair $west $east $x $table_y $pin_channel] + 2 * $keep_out}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# AXI4 enters on the west edge, at the die's west edge beside it. All else
# faces the L1.5, the ring nodes and the fill register on the east edge.
set_io_pin_constraint -pin_names [get_ports axi_*] -region left:*
set_io_pin_constraint -pin_names [get_ports {clk rst_n scan_* pt_* retire_* l15_* reg_* init_done}] -region right:*

place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks -corner_avoidance 2

# ----------------------------------------------------------------------------
# Taps, grid and scan
# ----------------------------------------------------------------------------
insert_taps $keep_out $keep_out $empty_channel
build_partition_grid $::macros

puts "scan: [swap_scan_flops scan_en] flops swapped"
connect_supplies

save_stage floorplan
