# ============================================================================
# functional_eco.tcl : stale-fill fix on the routed slice
# ============================================================================

source flow/fetch_slice/setup.tcl
source flow/lib/route.tcl

set frozen $::env(ECO_FROM)
set out    $::env(ECO_DIR)

proc filler {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fault "instance $name is not in the database"
  }
  return $inst
}

# Cells that the frozen database does not hold
proc new_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::frozen_masters [$inst getName]] && ![filler $inst]} {
      lappend found $inst
    }
  }
  return $found
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Frozen database
# ----------------------------------------------------------------------------
# The wires come before the constraints, so that the port budgets take their
# reference register from extracted arrivals, as in the timing ECO.
read_kit_libs $::macros $::blocks {slow fast}
read_db $frozen/final.odb
set block [ord::get_db_block]
set_kit_parasitics
read_routed_parasitics $frozen/final.spef
set ::clock_tree_built 1
read_constraints constraints/$::level.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $::signal_layers -clock $::clock_layers
read_routed_parasitics $frozen/final.spef
report_corners "frozen"

set frozen_masters {}
set frozen_status  {}
set frozen_cells   0
foreach inst [$block getInsts] {
  if {[filler $inst]} {
    odb::dbInst_destroy $inst
    continue
  }
  dict set frozen_masters [$inst getName] [[$inst getMaster] getName]
  dict set frozen_status  [$inst getName] [$inst getPlacementStatus]
  if {![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr frozen_cells
  }
}

foreach {layers adjustment} $::route_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# The patch names cells and nets as the database holds them. A new register
# becomes a scan flop of the same drive and flavor, as in the floorplan.
set channel [open $::env(ECO_PATCH)]
set records [split [read $channel] "\n"]
close $channel

set touched {}
set rewired 0
foreach record $records {
  set fields [split $record "\t"]
  switch -- [lindex $fields 0] {
    cell {
      lassign $fields kind name master_name
      regsub {^DFFHQN(x[123]_)} $master_name {SDFH\1} master_name
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        fault "no master $master_name for $name"
        continue
      }
      odb::dbInst_create $block $master $name
    }
    pin {
      lassign $fields kind name pin net_name
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        if {![string match eco_net_* $net_name]} {
          fault "net $net_name is not in the database"
          continue
        }
        set net [odb::dbNet_create $block $net_name]
      }
      [[find_inst $name] findITerm $pin] connect $net
    }
    rewire {
      lassign $fields kind name pin net_name
      set iterm [[find_inst $name] findITerm $pin]
      dict set touched [[$iterm getNet] getName] 1
      $iterm disconnect
      $iterm connect [$block findNet $net_name]
      incr rewired
    }
    remove {
      set inst [find_inst [lindex $fields 1]]
      foreach net [signal_nets $inst] {
        dict set touched [$net getName] 1
      }
      odb::dbInst_destroy $inst
    }
  }
}

# A swept gate's output is left without pins
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
puts "eco: [llength [new_cells]] cells from the patch, $rewired pins rewired"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the placed pins that it connects to,
# taken again over the new cells until they settle. Those pins lie in the
# sequencer beside the tag write-enable logic, so the cells are legalized
# into the free sites there, with every frozen cell locked.
proc pin_mean {inst} {
  set xs {}
  set ys {}
  foreach net [signal_nets $inst] {
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [[$other getInst] getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$other getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc legalize_new_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::frozen_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::frozen_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $::frozen_status [$inst getName]]
    }
  }
  check_placement
}

for {set round 0} {$round < 4} {incr round} {
  foreach inst [new_cells] {
    set mean [pin_mean $inst]
    if {[llength $mean]} {
      $inst setLocation {*}$mean
      $inst setPlacementStatus PLACED
    }
  }
}
legalize_new_cells

# ----------------------------------------------------------------------------
# Scan and clock of the new register
# ----------------------------------------------------------------------------
# The register joins the chain in front of the nearest scan flop and takes
# that flop's clock leaf and scan enable, so that the short shift path
# between them sees no skew.
foreach flop [new_cells] {
  if {![string match SDFH* [[$flop getMaster] getName]]} {
    continue
  }
  lassign [$flop getLocation] x y
  set nearest ""
  set best 1e18
  foreach inst [scan_flops] {
    if {$inst eq $flop || [[$inst findITerm SI] getNet] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
    }
  }

  set scan_in [[$nearest findITerm SI] getNet]
  set clock   [[$nearest findITerm CLK] getNet]
  [$flop findITerm SI] connect $scan_in
  [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
  [$flop findITerm CLK] connect $clock
  [$nearest findITerm SI] disconnect
  [$nearest findITerm SI] connect [[$flop findITerm QN] getNet]
  puts "eco: [$flop getName] shifts into [$nearest getName], clock [$clock getName]"
}

# ----------------------------------------------------------------------------
# Timing of the new logic
# ----------------------------------------------------------------------------
# An input that only the fix reads (retire_free) gets the port buffer that
# every other input has.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![llength [$net getITerms]]} {
    continue
  }
  set frozen_load 0
  foreach iterm [$net getITerms] {
    if {[dict exists $frozen_masters [[$iterm getInst] getName]]} {
      set frozen_load 1
    }
  }
  if {$frozen_load} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax]) / double($dbu)}]
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R -location [list $x $y] \
                -buffer_name eco_input -net_name eco_input]
  puts "eco: [get_full_name $buffer] buffers input [$bterm getName]"
}

# Repair may size and buffer the new cells and nets alone. The frozen cells
# and nets are kept as they are.
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_masters [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
report_corners "patched"
repair_timing -setup -setup_margin $::eco_setup_floor -skip_gate_cloning -skip_last_gasp
repair_timing -hold -hold_margin $::eco_hold_margin
foreach object $kept {
  $object setDoNotTouch 0
}

# Cells that repair added take the prefix of the ECO's own cells
foreach inst [new_cells] {
  if {![string match eco_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
    $inst rename eco_[$inst getName]
  }
}
legalize_new_cells
report_corners "repaired"

foreach inst [new_cells] {
  lassign [$inst getLocation] x y
  puts [format "eco: %-44s %-22s at (%.2f, %.2f) um" [$inst getName] [[$inst getMaster] getName] \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Route and fill
# ----------------------------------------------------------------------------
# The router keeps a net's old wires where its pins changed, so the wires of
# every net of a new cell are taken off with those that lost a pin.
foreach inst [new_cells] {
  foreach net [signal_nets $inst] {
    dict set touched [$net getName] 1
  }
}
set routed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr routed
  }
}
global_route -end_incremental
puts "eco: [dict size $touched] nets changed, $routed of them routed before"

filler_placement $::fill_cells
connect_supplies
check_placement

lassign [split $::signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
               -output_drc $out/eco_drc.rpt -verbose 1

set antennas [check_antennas -report_file $out/eco_antenna.rpt]
if {$antennas > 0} {
  fault "$antennas antenna violations"
}
set markers $out/eco_drc.rpt
if {[file exists $markers] && [file size $markers] > 0} {
  fault "router markers left, see $markers"
} else {
  puts "eco: no router markers"
}
check_macros
check_supplies

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
# Changes are counted against the frozen cells, taps and fill aside.
set added   [llength [new_cells]]
set removed 0
set resized 0
dict for {name master} $frozen_masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set changed [expr {$added + $removed + $resized}]
puts [format "eco: %d cells added, %d removed, %d resized, %d changes in %d frozen cells (%.2f%%)" \
       $added $removed $resized $changed $frozen_cells [expr {100.0 * $changed / $frozen_cells}]]

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
if {[llength $::stage_faults]} {
  puts "FLOW FAULTS: [llength $::stage_faults]"
  write_db $out/final_rejected.odb
  exit 1
}
write_db  $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/final.v
write_sdc $out/final.sdc
