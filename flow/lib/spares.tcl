# ============================================================================
# spares.tcl : spare cell groups placed by query
# ============================================================================

# ----------------------------------------------------------------------------
# Mix of one group
# ----------------------------------------------------------------------------
# LVT cells of the kinds and drives that the stale-fill change maps onto,
# with a scan register and a tie cell. A late fix lands on paths that
# closure left with little slack, so the spares take the faster flavor.
# The counts are derived in the plan.
set ::spare_mix {
  INVx1_ASAP7_75t_L    3
  BUFx2_ASAP7_75t_L    2
  NAND2x1_ASAP7_75t_L  2
  NOR2x1_ASAP7_75t_L   2
  AND2x2_ASAP7_75t_L   1
  AND3x1_ASAP7_75t_L   1
  OR2x2_ASAP7_75t_L    1
  OR3x1_ASAP7_75t_L    1
  OR4x1_ASAP7_75t_L    1
  XOR2x2_ASAP7_75t_L   4
  XNOR2x2_ASAP7_75t_L  1
  AO21x1_ASAP7_75t_L   1
  AO22x1_ASAP7_75t_L   1
  AO32x1_ASAP7_75t_L   2
  AO221x1_ASAP7_75t_L  1
  OA21x2_ASAP7_75t_L   1
  AOI21x1_ASAP7_75t_L  1
  OAI21x1_ASAP7_75t_L  1
  SDFHx1_ASAP7_75t_L   1
}
set ::spare_tie TIELOx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Anchors
# ----------------------------------------------------------------------------
proc mean_point {points} {
  if {![llength $points]} {
    return {}
  }
  set xs 0.0
  set ys 0.0
  foreach point $points {
    lassign $point x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  return [list [expr {round($xs / [llength $points])}] [expr {round($ys / [llength $points])}]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register {inst} {
  return [regexp {^(SDFH|DFFHQN|ASYNC_DFF|DFF)} [[$inst getMaster] getName]]
}

# Mean place of the registers whose names match any of the patterns
proc register_anchor {patterns} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend points [inst_centre $inst]
        break
      }
    }
  }
  return [mean_point $points]
}

# Halfway between a macro's input pins of one pattern and the cells that
# drive them: the write logic of a memory sits there.
proc macro_input_anchor {macro pin_pattern} {
  set inst [[ord::get_db_block] findInst $macro]
  if {$inst eq "NULL"} {
    return {}
  }
  set pins {}
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![string match $pin_pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend pins [list $x $y]
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [inst_centre [$other getInst]]
      }
    }
  }
  set pin_mean [mean_point $pins]
  set driver_mean [mean_point $drivers]
  if {![llength $pin_mean] || ![llength $driver_mean]} {
    return {}
  }
  return [mean_point [list $pin_mean $driver_mean]]
}

# Mean place of the cells that the matching ports reach through their port
# buffers: the logic of an interface, not its buffers at the edge
proc port_anchor {pattern} {
  set block [ord::get_db_block]
  set points {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        lappend points [inst_centre $inst]
        continue
      }
      set far [expr {[$iterm isInputSignal] ? [$inst findITerm Y] : [$inst findITerm A]}]
      if {$far eq "NULL" || [$far getNet] eq "NULL"} {
        continue
      }
      foreach other [[$far getNet] getITerms] {
        if {[$other getInst] ne $inst} {
          lappend points [inst_centre [$other getInst]]
        }
      }
    }
  }
  return [mean_point $points]
}

# Grid points of the given pitch with at least the given number of
# standard cells within a radius, away from the anchors already chosen.
# Cells within the margin of the core's edge (port buffers) do not count.
proc spread_anchors {pitch radius least margin taken} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set step  [expr {round($pitch * $dbu)}]
  set reach [expr {round($radius * $dbu)}]
  set edge  [expr {round($margin * $dbu)}]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    lassign [inst_centre $inst] x y
    if {$x - [$core xMin] < $edge || [$core xMax] - $x < $edge || $y - [$core yMin] < $edge || [$core yMax] - $y < $edge} {
      continue
    }
    lappend cells [list $x $y]
  }
  set anchors {}
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
      set near {}
      foreach point $cells {
        lassign $point cell_x cell_y
        if {abs($cell_x - $x) <= $reach && abs($cell_y - $y) <= $reach} {
          lappend near $point
        }
      }
      if {[llength $near] < $least} {
        continue
      }
      set anchor [mean_point $near]
      set apart 1
      foreach other [concat $taken $anchors] {
        lassign $other other_x other_y
        if {abs($other_x - [lindex $anchor 0]) + abs($other_y - [lindex $anchor 1]) < $step / 2} {
          set apart 0
        }
      }
      if {$apart} {
        lappend anchors $anchor
      }
    }
  }
  return $anchors
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------
# The nearest scan flop that the clock port drives before any clock gate,
# for the spare register's clock, scan enable and place in the chain. A
# register behind a gate would hold its value while the gate is shut.
proc nearest_scan_flop {point clock} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock] getNet]
  lassign $point x y
  set best ""
  set distance 1e18
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {![string match SDFHx* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] ||
        [[$iterm getMTerm] getName] ne "CLK" || [[$inst findITerm SI] getNet] eq "NULL"} {
      continue
    }
    lassign [inst_centre $inst] other_x other_y
    set d [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $inst
    }
  }
  return $best
}

# One group: its cells start in rows around the anchor, every signal input
# on the group's tie cell. The register takes the clock leaf, scan enable and
# chain place of its nearest scan flop, so it is a sink of the tree and
# shifts like any other flop.
proc insert_spare_group {group anchor clock} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set site  [[lindex [$block getRows] 0] getSite]
  set step_x [expr {[$site getWidth] * 6}]
  set step_y [$site getHeight]
  lassign $anchor x0 y0

  # Gates, tie cell and tie net are kept from repair, which would otherwise
  # split the tie net. The register stays free for the tree builder.
  set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] spare_${group}_tie]
  set low [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $low
  $tie setDoNotTouch 1
  $tie setLocation $x0 $y0
  $tie setPlacementStatus PLACED

  set index 0
  set cells [list $tie]
  foreach {master_name count} $::spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      fault "spare master $master_name is not in the library"
      continue
    }
    regsub {_ASAP7_75t_.*$} $master_name {} kind
    for {set n 0} {$n < $count} {incr n} {
      set name [format "spare_%s_%02d_%s" $group $index $kind]
      set inst [odb::dbInst_create $block $master $name]
      incr index
      set column [expr {$index % 6 - 3}]
      set row    [expr {$index / 6 - 2}]
      $inst setLocation [expr {$x0 + $column * $step_x}] [expr {$y0 + $row * $step_y}]
      $inst setPlacementStatus PLACED
      lappend cells $inst

      if {[string match SDFH* $master_name]} {
        set neighbour [nearest_scan_flop $anchor $clock]
        if {$neighbour eq ""} {
          fault "no scan flop of $clock near spare group $group"
          continue
        }
        [$inst findITerm D]   connect $low
        [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
        [$inst findITerm SE]  connect [[$neighbour findITerm SE] getNet]
        [$inst findITerm SI]  connect [[$neighbour findITerm SI] getNet]
        set shifted [odb::dbNet_create $block ${name}_scan]
        [$inst findITerm QN] connect $shifted
        [$neighbour findITerm SI] disconnect
        [$neighbour findITerm SI] connect $shifted
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  return $cells
}

# Every group at its anchor, then legalized into the free sites around it
# with every other cell held where it stands.
proc insert_spare_groups {groups clock} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inserted {}
  foreach {group anchor} $groups {
    if {![llength $anchor]} {
      fault "spare group $group has no anchor"
      continue
    }
    set cells [insert_spare_group $group $anchor $clock]
    lappend inserted $group $cells
    puts [format "spares: group %-14s %2d cells at (%.2f, %.2f) um" $group [llength $cells] \
            [expr {double([lindex $anchor 0]) / $dbu}] [expr {double([lindex $anchor 1]) / $dbu}]]
  }

  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Spread of each group after legalization
  foreach {group cells} $inserted {
    set xs [lmap inst $cells {lindex [inst_centre $inst] 0}]
    set ys [lmap inst $cells {lindex [inst_centre $inst] 1}]
    puts [format "spares: group %-14s spans %.2f x %.2f um" $group \
            [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}] \
            [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]]
  }
}
