# ============================================================================
# checks.tcl : stage gates on constraints, macros and supplies
# ============================================================================

set ::stage_faults {}

proc fault {text} {
  puts "FLOW FAULT: $text"
  lappend ::stage_faults $text
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Reading is captured so that a name or an exception that matches nothing
# stops the stage instead of passing as a warning.
proc read_constraints {file} {
  sta::redirect_string_begin
  read_sdc $file
  set log [sta::redirect_string_end]
  puts -nonewline $log
  foreach line [split $log "\n"] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
      fault "constraint: $line"
    }
  }
}

proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {[regexp {There (is|are) (\d+) unconstrained endpoint} $log -> verb count]} {
    fault "$count unconstrained endpoints"
  }
  if {[regexp {There (is|are) (\d+) unclocked} $log -> verb count]} {
    fault "$count unclocked register pins"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# A macro must lie inside the core, on the manufacturing grid, fixed, in one of
# the orientations that keep its M4 pins horizontal, and apart from every other.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid  [expr {int([[ord::get_db_tech] getManufacturingGrid])}]
  set core  [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fault "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      fault "macro $name stands in [$inst getOrient]"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
      fault "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fault "macro $name leaves the core"
    }
    foreach {other x0 y0 x1 y1} $boxes {
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        fault "macro $name overlaps $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Signal ports whose net meets anything but buffers or inverters. Clock
# ports feed their tree instead, and a port held by a tie cell never
# switches.
proc bare_ports {} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk ring_clk}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV|HB|TIE)} [[[$iterm getInst] getMaster] getName]]} {
        lappend bare $bterm
        break
      }
    }
  }
  return $bare
}

proc check_port_buffers {} {
  foreach bterm [bare_ports] {
    fault "port [$bterm getName] meets logic with no buffer between"
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
      }
    }
  }
  if {$open > 10} {
    fault "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fault "supply net $net: $message"
    }
  }
  check_rail_straps 3.0
}

# Every point of a row's rails must lie within reach of an M5 strap of its
# net. A rail fed only along M1 and M2 drops fast: the top's first row above
# the L1.5 data macros ran 36.7 um past its last strap and dropped 2.9%.
proc check_rail_straps {reach} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set limit [expr {round($reach * $dbu)}]
  foreach name {VDD VSS} {
    set rails {}
    set straps {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        switch [[$box getTechLayer] getName] {
          M2 { lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]] }
          M5 { lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]] }
        }
      }
    }
    if {![llength $rails] || ![llength $straps]} {
      fault "supply net $name has no M2 rails or no M5 straps"
      continue
    }
    set far 0
    foreach rail $rails {
      lassign $rail low high y
      set crossings {}
      foreach strap $straps {
        lassign $strap x bottom top
        if {$x >= $low && $x <= $high && $bottom <= $y && $top >= $y} {
          lappend crossings $x
        }
      }
      set crossings [lsort -integer $crossings]
      if {[llength $crossings]} {
        set gap [expr {max([lindex $crossings 0] - $low, $high - [lindex $crossings end])}]
        foreach left [lrange $crossings 0 end-1] right [lrange $crossings 1 end] {
          set gap [expr {max($gap, ($right - $left) / 2)}]
        }
      } else {
        set gap [expr {$high - $low}]
      }
      if {$gap > $limit} {
        incr far
        if {$far <= 5} {
          fault [format "%s rail at y %.3f um, x %.3f to %.3f um, lies %.2f um from its nearest M5 strap" \
                   $name [expr {double($y) / $dbu}] [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] \
                   [expr {double($gap) / $dbu}]]
        }
      }
    }
    if {$far > 5} {
      fault "$far $name rails lie more than $reach um from an M5 strap"
    }
  }
}

# A stage with faults is kept as STAGE_rejected for diagnosis, and the make
# target fails.
proc close_stage {stage} {
  if {[llength $::stage_faults]} {
    puts "FLOW FAULTS: [llength $::stage_faults]"
    save_stage ${stage}_rejected
    exit 1
  }
  save_stage $stage
}
