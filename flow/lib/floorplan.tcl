# ============================================================================
# floorplan.tcl : macro, keep-out, tap and grid procedures
# ============================================================================

set ::row_height   0.270
set ::site_width   0.054
set ::track_pitch  0.048
set ::track_offset 0.012

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc master_size {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  return [list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]]
}

proc standard_cell_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  return $area
}

# Area that the swap of every DFFHQNx1 for an SDFHx1 will add.
proc scan_growth {} {
  set extra [expr {[lindex [master_size SDFHx1_ASAP7_75t_R] 0] - [lindex [master_size DFFHQNx1_ASAP7_75t_R] 0]}]
  return [expr {[count_masters DFFHQNx1*] * $extra * $::row_height}]
}

# Share of the standard cells, taps and spare cells aside, that are SLVT.
proc slvt_share {} {
  set cells 0
  set slvt  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {$cells ? double($slvt) / $cells : 0.0}]
}

proc count_masters {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------
# Macro and partition pins lie on M4 and M5 tracks of their own origin, so
# the origin is moved onto the die's tracks. A flip about the x axis moves
# the pins by the height, which the y snap allows for. Without it, the
# router finds no access to the memories' M4 pins (DRT-0073).
proc place_fixed {inst x y orientation} {
  set height [lindex [master_size [[$inst getMaster] getName]] 1]
  if {$orientation in {MX R180}} {
    set shift [expr {2 * $::track_offset - $height}]
    set y [expr {[snap [expr {$y - $shift}] $::track_pitch] + $shift}]
  } else {
    set y [snap $y $::track_pitch]
  }
  if {$orientation in {R0 MX}} {
    set x [snap $x $::track_pitch]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Two macros face each other across one pin channel: the west one is mirrored
# (MY) so that its pins, drawn on the west edge, face east. Returns the x of
# the pair's east edge.
proc place_pair {west east x y channel {flip 0}} {
  set width  [lindex [master_size [[$west getMaster] getName]] 0]
  set height [lindex [master_size [[$west getMaster] getName]] 1]
  set orientations [expr {$flip ? {R180 MX} : {MY R0}}]
  place_fixed $west $x $y [lindex $orientations 0]
  place_fixed $east [expr {$x + $width + $channel}] $y [lindex $orientations 1]
  return [expr {$x + 2 * $width + $channel}]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Rows are cut a keep-out around every macro, and row pieces narrower than
# the widest allowed empty channel are dropped: pin channels and the gaps
# between macros then hold no cells. Taps stand 25 um apart, inside the kit's
# 30 um reach even at the end of a short row.
proc insert_taps {keep_out_x keep_out_y channel} {
  tapcell -distance 25 \
          -tapcell_master TAPCELL_ASAP7_75t_R \
          -endcap_master  TAPCELL_ASAP7_75t_R \
          -halo_width_x $keep_out_x -halo_width_y $keep_out_y \
          -row_min_width $channel
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# M1 and M2 rails, M5 and M6 straps, and M5 over every macro onto its M4
# supply pins. The M6 straps are the partition's supply pins.
proc build_partition_grid {macro_masters} {
  connect_supplies
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_core_rails core

  # M5 straps stand 1.08 um apart in the logic. At 2.16 um the rail of the
  # slice's last row beside a data macro, full of port buffers, ran 2.5 um
  # past its last strap and dropped 0.51% (the partition's share is 0.5%).
  add_pdn_stripe  -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 1.500
  add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
  add_pdn_connect -grid core -layers {M5 M6}

  define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
                  -halo {1 1 1 1} -grid_over_boundary
  add_pdn_stripe  -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.500
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}

  pdngen
}

# Each M1 rail has an M2 rail over it, and the M5 straps land on M2. Dropped
# straight from M1 to M5, the stacks left small M2 pads whose V1 cuts stood
# diagonally too close to the router's V1 cuts beside the rails (V1.S.3, a
# rule that the technology LEF does not carry).
proc add_core_rails {grid} {
  add_pdn_stripe  -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe  -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
}

# Standard-cell area (taps and ties included) over the rows that are left
# once macros, their keep-outs and blocked channels are taken out.
proc utilization {} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set rows  0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {double([$box dx]) * [$box dy]}]
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} {
        continue
      }
      set other [$blockage getBBox]
      set dx [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
      set dy [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
      if {$dx > 0 && $dy > 0} {
        set area [expr {$area - double($dx) * $dy}]
      }
    }
    set rows [expr {$rows + $area}]
  }
  return [expr {[standard_cell_area] / ($rows / $dbu / $dbu)}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pin names of one sub-core fetch port p, in request then response order.
proc fetch_port_names {port} {
  set names {}
  foreach bus {fetch_req_valid fetch_req_ready fetch_rsp_valid fetch_rsp_error} {
    lappend names "$bus\[$port\]"
  }
  foreach {bus width} {fetch_req_handle 10 fetch_req_offset 14 fetch_req_warp 6 fetch_rsp_warp 6 fetch_rsp_data 128} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names "$bus\[[expr {$port * $width + $bit}]\]"
    }
  }
  return $names
}

proc edge_region {edge low high} {
  return [format "%s:%.2f-%.2f" $edge $low $high]
}

# Pins in the given order, evenly spaced along one stretch of an edge and
# fixed there, so that the placer of the remaining pins leaves them where
# they are.
proc spread_pins {names edge low high layer} {
  set die   [[ord::get_db_block] getDieArea]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set side  [dict get [list top [$die yMax] bottom [$die yMin] left [$die xMin] right [$die xMax]] $edge]
  set side  [expr {$side / double($dbu)}]
  set pitch [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $pitch}]
    set location [expr {$edge in {top bottom} ? [list $along $side] : [list $side $along]}]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
