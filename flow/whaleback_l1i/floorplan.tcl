# ============================================================================
# floorplan.tcl : top outline, partitions, L1.5, pins, taps, grid and scan
# ============================================================================

source flow/whaleback_l1i/setup.tcl

read_kit_lefs $::macros $::blocks
read_kit_libs $::macros $::blocks slow
read_verilog build/whaleback_l1i/synth.v
link_design whaleback_l1i
read_constraints constraints/whaleback_l1i.sdc

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# A 2:1 die: the slices of cores 0 and 1 in the north band, of cores 2 and 3
# in the south band, and from west to east in the middle band the program
# table, the ring nodes of the table and the L1.5, and the L1.5 around the
# die centre. The die grows past its planned 600 um only if the middle band or
# the two slices of a band no longer fit.
set slices [macros_of fetch_slice]
set table  [lindex [macros_of program_table] 0]
lassign [master_size fetch_slice]   slice_width slice_height
lassign [master_size program_table] table_width table_height

set data [macros_of fakeram7_256x256]
set tag  [lindex [macros_of fakeram_256x64] 0]
lassign [master_size fakeram7_256x256] data_width data_height
lassign [master_size fakeram_256x64]   tag_width tag_height
set pair_width  [expr {2 * $data_width + $pin_channel}]
set group_width [expr {2 * $pair_width + 2 * $keep_out}]

set band_width  [expr {2 * ($edge_strip + $table_width + $node_column + $group_width) + $centre_column}]
set band_height [expr {2 * ($edge_strip + $slice_height) + $table_height + 2 * $route_strip}]
set die_width   [expr {max($die_least, 2 * ($slice_width + $edge_strip), $band_width, 2 * $band_height)}]
set die_width   [expr {ceil($die_width / 2 / $row_height) * 2 * $row_height}]
set die_height  [expr {$die_width / 2}]
set core_height [expr {floor(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
set core_width  [expr {floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]

initialize_floorplan -site asap7sc7p5t \
                     -die_area  [list 0 0 $die_width $die_height] \
                     -core_area [list $core_margin $core_margin \
                                      [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::platform/openRoad/make_tracks.tcl

set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]
puts [format "outline: die %.2f x %.2f um, slice %.2f x %.2f um, program table %.2f x %.2f um" \
        $die_width $die_height $slice_width $slice_height $table_width $table_height]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Slices 0 and 1 keep their fetch pins on the north edge. Slices 2 and 3 are
# flipped (MX) so that theirs face the south edge. Each band leaves the edge
# strip for the top's port buffers.
set west_x  [snap $edge_strip $site_width]
set east_x  [snap [expr {$die_width - $edge_strip - $slice_width}] $site_width]
set north_y [snap [expr {$die_height - $edge_strip - $slice_height}] $row_height]
set south_y [snap $edge_strip $row_height]
foreach inst $slices x [list $west_x $east_x $west_x $east_x] y [list $north_y $north_y $south_y $south_y] \
        orientation {R0 R0 MX MX} {
  place_fixed $inst $x $y $orientation
}

# The program table sits at the west end of the middle band, beside the AXI4
# pins, with strips above and below it for the top's east to west routes.
# It stands off the west edge by the AXI4 strip: rows narrower than the
# widest empty channel are dropped, and in the 5 um edge strip the AXI4 port
# buffers had no rows and piled up at the table's corners.
set table_y [snap [expr {$centre_y - $table_height / 2}] $row_height]
set table_x [snap $axi_strip $site_width]
place_fixed $table $table_x $table_y R0
set table_east [expr {$table_x + $table_width}]

# ----------------------------------------------------------------------------
# L1.5
# ----------------------------------------------------------------------------
# The west group holds the pairs of ways 0 and 1 and the east group those of
# ways 2 and 3, one mirrored pair a beat, each with its own pin channel. The
# fill broadcast register and the tag macro take the centre column between
# the groups.
set data_y [snap [expr {$centre_y - $data_height / 2}] $row_height]

set groups {west {} east {}}
foreach inst $data {
  set side [expr {[string match *u_pair_west_* [$inst getName]] ? "west" : "east"}]
  dict lappend groups $side $inst
}

set x [snap [expr {$centre_x - $centre_column / 2 - $group_width}] $site_width]
puts [format "middle band: %.2f um between the program table and the L1.5 for the ring nodes" \
        [expr {$x - $table_east}]]
foreach {lower upper} [dict get $groups west] {
  set x [expr {[place_pair $lower $upper $x $data_y $pin_channel] + 2 * $keep_out}]
}
set x [snap [expr {$centre_x + $centre_column / 2}] $site_width]
foreach {lower upper} [dict get $groups east] {
  set x [expr {[place_pair $lower $upper $x $data_y $pin_channel] + 2 * $keep_out}]
}
place_fixed $tag [snap [expr {$centre_x - $tag_width / 2}] $site_width] \
                 [snap [expr {$data_y + $data_height - $tag_height}] $row_height] R0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each core's fetch and drain pins lie on the die edge right over its slice's
# own fetch pins, so that only the top's port buffer stands between them.
proc slice_pin_stretch {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set low  1e9
  set high -1e9
  foreach iterm [$inst getITerms] {
    if {![string match {fetch_*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set low  [expr {min($low, [$box xMin] / double($dbu))}]
    set high [expr {max($high, [$box xMax] / double($dbu))}]
  }
  return [list $low $high]
}

foreach inst $slices core {0 1 2 3} edge {top top bottom bottom} {
  set names {}
  for {set port [expr {4 * $core}]} {$port < 4 * $core + 4} {incr port} {
    lappend names {*}[fetch_port_names $port]
  }
  lappend names "drain_req_valid\[$core\]" "drain_ack\[$core\]"
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend names "drain_req_handle\[[expr {$core * 10 + $bit}]\]"
  }
  set_io_pin_constraint -pin_names $names -region [edge_region $edge {*}[slice_pin_stretch $inst]]
}

# AXI4 enters level with the program table's own pins, so that each net
# crosses the edge strip straight through its port buffer. The clocks,
# resets and ring enter in the strip above the table and the scan ports of
# the program table and the top in the strip below, where the routes toward
# the centre run.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach iterm [$table getITerms] {
  set name [[$iterm getMTerm] getName]
  if {![string match axi_* $name]} {
    continue
  }
  set box [$iterm getBBox]
  place_pin -pin_name $name -layer M4 -location [list 0 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
            -force_to_die_boundary
}
set_io_pin_constraint -pin_names [get_ports {clk rst_n ring_*}] \
  -region [edge_region left [expr {$table_y + $table_height}] $north_y]
set_io_pin_constraint -pin_names [get_ports {scan_en scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                                             scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}] \
  -region [edge_region left [expr {$south_y + $slice_height}] $table_y]

# The slices' chains enter and leave in the band gaps, between the two slices
# of their band, so that a chain of slice 1 or 3 does not cross the die.
set gap_low  [expr {$west_x + $slice_width}]
set gap_high $east_x
set_io_pin_constraint -pin_names [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                             scan_out[0] scan_out[1] scan_out[2] scan_out[3]}] \
  -region [edge_region top $gap_low $gap_high]
set_io_pin_constraint -pin_names [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                             scan_out[4] scan_out[5] scan_out[6] scan_out[7]}] \
  -region [edge_region bottom $gap_low $gap_high]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks -corner_avoidance 2

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
insert_taps $keep_out $keep_out $empty_channel

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The partition grid (M1 and M2 rails, M5 and M6 straps) continues between
# the blocks, M7 crosses every block and joins its M6 supply pins, and M8 and
# M9 carry the supply from the bumps at a 50 um pitch a rail. Straps over
# 1 um wide on M8 and M9 need 1 um between them along a long run, which the
# router checks on the final database.
# M7 is thin and carries each slice's current down to its pins, and the
# pins' own M6 runs between M7 straps add to it. M8 runs every 10 um and M7
# every 5.4 um to keep both short. With M7 at 10.8 um and M8 at 25 um the
# slices' own power dropped 4.9% at the top (run 51), and 2.8% with M8 at
# 10 um (run 52).
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_core_rails core
add_pdn_stripe  -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16  -offset 1.500
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.504
add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.40  -offset 2.000
add_pdn_stripe  -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 10.00 -offset 5.000
add_pdn_stripe  -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 25.00 -offset 5.000
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The core straps stop half a micron above and below each memory. At the
# 1 um keep-out they stopped short of the first row above the L1.5 data
# macros, whose VSS rail lies just outside it, and that rail dropped 2.9%.
define_pdn_grid -name memories -macro -cells $::macros -voltage_domains CORE \
                -halo {1 0.5 1 0.5} -grid_over_boundary
add_pdn_stripe  -grid memories -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.500
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

define_pdn_grid -name partitions -macro -cells $::blocks -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
puts "scan: [swap_scan_flops scan_en] flops swapped"
connect_supplies

save_stage floorplan
