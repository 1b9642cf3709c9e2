# ============================================================================
# metal_eco.tcl : stale-fill fix in metal on the routed base slice
# ============================================================================

source flow/fetch_slice/setup.tcl
source flow/lib/route.tcl

set base $::env(ECO_FROM)
set out  $::env(ECO_DIR)

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fault "instance $name is not in the database"
  }
  return $inst
}

proc find_or_create_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![regexp {^eco_(net|split|port)_} $name]} {
      fault "net $name is not in the database"
      return NULL
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc connect_pin {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fault "[$inst getName] has no pin $pin"
    return
  }
  set net [find_or_create_net $net_name]
  if {$net eq "NULL"} {
    return
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched $net_name 1
}

# ----------------------------------------------------------------------------
# Base database
# ----------------------------------------------------------------------------
read_kit_libs $::macros $::blocks {slow fast}
read_db $base/final.odb
set block [ord::get_db_block]
set_kit_parasitics
read_routed_parasitics $base/final.spef
set ::clock_tree_built 1
read_constraints constraints/$::level.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $::signal_layers -clock $::clock_layers
read_routed_parasitics $base/final.spef
report_corners "base"

# Every cell's master, place and status, to prove at the end that only
# metal changed
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

foreach {layers adjustment} $::route_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# Spare pins leave their tie net for the patch's nets, changed endpoints
# take the new nets, and base gates that the patch sweeps go onto a tie net
# as new spares.
# Spare cells and tie nets are held from repair in the base, and the
# database refuses new connections to held objects, so the hold is lifted
# for the patch and put back after it.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held $net
  }
}

set ::touched {}
set channel [open $::env(ECO_PATCH)]
set records [split [read $channel] "\n"]
close $channel

set used 0
set rewired 0
set freed 0
foreach record $records {
  set fields [split $record "\t"]
  switch -- [lindex $fields 0] {
    use {
      lassign $fields kind spare function for x y
      puts [format "eco: %-34s %-6s for %-42s at (%s, %s) um" $spare $function $for $x $y]
      incr used
    }
    connect {
      lassign $fields kind spare pin net
      connect_pin [find_inst $spare] $pin $net
    }
    rewire {
      lassign $fields kind name pin net
      connect_pin [find_inst $name] $pin $net
      incr rewired
    }
    free {
      lassign $fields kind name tie
      set inst [find_inst $name]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
          continue
        }
        dict set ::touched [[$iterm getNet] getName] 1
        $iterm disconnect
        if {[$iterm isInputSignal]} {
          $iterm connect [$block findNet $tie]
          dict set ::touched $tie 1
        }
      }
      incr freed
    }
  }
}

# A net left with no pins is removed
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset ::touched $name
  }
}
foreach object $held {
  if {![catch {$object getName}]} {
    $object setDoNotTouch 1
  }
}
puts "eco: $used spare cells used, $rewired pins rewired, $freed base gates freed as spares"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The router keeps a net's old wires where its pins changed, so every touched
# net is routed again whole.
set routed 0
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr routed
  }
}
global_route -end_incremental
puts "eco: [dict size $::touched] nets changed, $routed of them routed before"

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
# Base layers
# ----------------------------------------------------------------------------
# No cell may be added, removed, resized, moved or turned, fill included.
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    fault "cell [$inst getName] was added"
    incr added
  }
}
set changed 0
dict for {name entry} $base_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fault "cell $name was removed"
    incr changed
  } elseif {$entry ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    fault "cell $name was resized or moved"
    incr changed
  }
}
puts "eco: base layers kept, $added cells added and $changed removed, resized or moved"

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
