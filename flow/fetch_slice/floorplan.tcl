# ============================================================================
# floorplan.tcl : fetch slice outline, macros, pins, taps, grid and scan
# ============================================================================

source flow/fetch_slice/setup.tcl

read_kit_lefs $::macros $::blocks
read_kit_libs $::macros $::blocks slow
read_verilog build/fetch_slice/synth.v
link_design fetch_slice
read_constraints constraints/fetch_slice.sdc

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Each bank is a row of two mirrored data pairs and its tag copy, bank 0 on
# the west and bank 1 on the east, with the logic between them. Rows are cut
# in the thin strips over and under the data macros, so cells can stand only
# between the data macros of the two banks. That span was sized for 54%
# utilization at the clock stage and the outline is now frozen, so a change
# of the RTL moves the utilization instead.
set data [macros_of fakeram_256x128]
set tags [macros_of fakeram7_128x64]
lassign [master_size fakeram_256x128] data_width data_height
lassign [master_size fakeram7_128x64] tag_width tag_height

set pair_width  [expr {2 * $data_width + $pin_channel}]
set data_block  [expr {2 * $pair_width + 3 * $keep_out}]
set core_height [expr {floor(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
set data_y      [expr {$core_margin + [snap [expr {($core_height - $data_height) / 2}] $row_height]}]
set strip       [expr {max($data_y - $core_margin, $core_margin + $core_height - $data_y - $data_height)}]

set cell_area   [expr {([standard_cell_area] + [scan_growth]) * $clock_growth}]
set tag_blocked [expr {2 * ($tag_width + 2 * $keep_out) * ($tag_height + 2 * $strip)}]
set sized_width [expr {2 * $data_block + ($cell_area / $utilization + $tag_blocked) / $core_height}]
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
set tag_y [expr {$y0 + [snap [expr {($core_height - $tag_height) / 2}] $row_height]}]

# Bank 0 from the west edge: pairs, then the tag copy mirrored to face the logic.
set x $x0
foreach {west east} [lrange $data 0 3] {
  set x [expr {[place_pair $west $east $x $data_y $pin_channel] + 2 * $keep_out}]
}
place_fixed [lindex $tags 0] $x $tag_y MY
set logic_x0 [expr {$x + $tag_width + $keep_out}]

# Bank 1 from the east edge, the mirror image of bank 0.
set x $x1
foreach {west east} [lrange $data 4 7] {
  set x [expr {$x - $pair_width}]
  place_pair $west $east $x $data_y $pin_channel
  set x [expr {$x - 2 * $keep_out}]
}
set x [expr {$x - $tag_width}]
place_fixed [lindex $tags 1] $x $tag_y R0
set logic_x1 [expr {$x - $keep_out}]

puts [format "logic: x %.2f to %.2f um between the tag copies" $logic_x0 $logic_x1]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The core's fetch and drain ports take the whole north edge on M5, which
# crosses the macros because they block only M1 to M4. Requests, ready and
# drain lie over the logic, where the skid buffers and their tight input
# paths are. The responses of ports 0 and 1 lie over bank 0 and those of
# ports 2 and 3 over bank 1, since F4 drives each pin through one buffer.
set requests {}
set responses {{} {} {} {}}
foreach port {0 1 2 3} {
  foreach name [fetch_port_names $port] {
    if {[string match fetch_rsp_* $name]} {
      lset responses $port [concat [lindex $responses $port] [list $name]]
    } else {
      lappend requests $name
    }
  }
  if {$port == 1} {
    lappend requests drain_req_valid drain_ack
    for {set bit 0} {$bit < 10} {incr bit} {
      lappend requests "drain_req_handle\[$bit\]"
    }
  }
}
spread_pins [concat [lindex $responses 0] [lindex $responses 1]] top $x0 $logic_x0 M5
spread_pins $requests top $logic_x0 $logic_x1 M5
spread_pins [concat [lindex $responses 2] [lindex $responses 3]] top $logic_x1 $x1 M5

# Everything toward the top's centre (miss, fill, retirement, registers,
# clock, reset, scan) runs along the south edge, over the logic and both tag
# copies. The stretch ends short of the data macros' corners, where the
# gcells beside the macros have little horizontal room left.
set_io_pin_constraint -pin_names [get_ports {clk rst_n scan_* miss_* fill_* retire_* reg_* init_done}] \
  -region [edge_region bottom [expr {$logic_x0 - $tag_width}] [expr {$logic_x1 + $tag_width}]]

# The fill data pins are drawn toward the data macros. On every track they
# packed into 6 um at each end of the stretch, where global routing
# overflowed, so they keep three tracks apart.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 3 -min_distance_in_tracks -corner_avoidance 2

# ----------------------------------------------------------------------------
# Taps, grid and scan
# ----------------------------------------------------------------------------
# The strips above and below the data macros are thinner than the strap pitch
# can reach, so their rows are cut with the keep-out.
insert_taps $keep_out [expr {$strip + 0.01}] $empty_channel
build_partition_grid $::macros

puts "scan: [swap_scan_flops scan_en] flops swapped"
connect_supplies

save_stage floorplan
