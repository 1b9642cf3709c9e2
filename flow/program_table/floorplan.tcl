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
# The partition is as tall as a slice, so that it fills the middle band with
# the top's east to west routes in strips above and below it. The four table
# macros stand in one column at the centre, as two mirrored pairs stacked one
# above the other. The AXI4 logic lies west of the column and the request and
# fill logic east of it. The width was sized for 54% utilization at the
# clock stage and the outline is now frozen, so a change of the RTL moves the
# utilization instead.
set table [macros_of fakeram_256x64]
lassign [master_size fakeram_256x64] table_width table_height

set pair_width   [expr {2 * $table_width + $pin_channel}]
set column_width [expr {$pair_width + 2 * $keep_out}]
set column_height [expr {2 * $table_height + 2 * $keep_out}]
set core_height  [expr {floor(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
set column_y     [expr {$core_margin + [snap [expr {($core_height - $column_height) / 2}] $row_height]}]
set strip        [expr {max($column_y - $core_margin, $core_margin + $core_height - $column_y - $column_height)}]

set cell_area  [expr {([standard_cell_area] + [scan_growth]) * $clock_growth}]
set sized_width [expr {$column_width + $cell_area / $utilization / $core_height}]
set core_width  [expr {$die_width - 2 * $core_margin}]

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
                     -die_area  [list 0 0 [expr {$x1 + $core_margin}] $die_height] \
                     -core_area [list $x0 $y0 $x1 $y1]
source $::platform/openRoad/make_tracks.tcl

puts [format "outline: core %.2f x %.2f um, cell area %.0f um2 at the clock stage, which the planned utilization would fit in %.2f um" \
        $core_width $core_height $cell_area $sized_width]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set x [expr {$x0 + [snap [expr {($core_width - $pair_width) / 2}] $site_width]}]
set y $column_y
foreach {west east} $table {
  place_pair $west $east $x $y $pin_channel
  set y [expr {$y + $table_height + 2 * $keep_out}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# AXI4 enters on the west edge, at the die's west edge beside it. All else
# faces the L1.5, the ring nodes and the fill register on the east edge.
# Placed freely, the AXI4 pins packed into the south third of the west edge,
# and the top's port buffers in front of them overflowed its edge strip. They
# are spread evenly over the whole edge instead, in the order of the ports.
set axi_pins [lsort -dictionary [lmap port [get_ports axi_*] {get_full_name $port}]]
spread_pins $axi_pins left [expr {$y0 + 2}] [expr {$y1 - 2}] M4
set_io_pin_constraint -pin_names [get_ports {clk rst_n scan_* pt_* retire_* l15_* reg_* init_done}] -region right:*

place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks -corner_avoidance 2

# ----------------------------------------------------------------------------
# Taps, grid and scan
# ----------------------------------------------------------------------------
# The strips above and below the column are thinner than the strap pitch can
# reach, so their rows are cut with the keep-out.
insert_taps $keep_out [expr {$strip + 0.01}] $empty_channel
build_partition_grid $::macros

puts "scan: [swap_scan_flops scan_en] flops swapped"
connect_supplies

save_stage floorplan
