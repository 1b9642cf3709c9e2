# ============================================================================
# scan.tcl : scan flop swap and stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Every DFFHQNx<n> becomes SDFHx<n> of the same threshold flavor, under the
# same name, with SE on scan_en. The kit's scan flop has different pins, so the
# instance is rebuilt rather than given a new master. Flops with asynchronous
# controls (the synchronizers) have no scan twin and stay as they are.
proc swap_scan_flops {scan_enable} {
  set block   [ord::get_db_block]
  set db      [ord::get_db]
  set enable  [$block findNet $scan_enable]
  set swapped 0

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} {
      continue
    }
    set name        [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable
    incr swapped
  }
  return $swapped
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Scan flops of one clock domain are ordered in a serpentine over rows of the
# placement and cut into equal chains. Chains invert at every stage because
# the kit's scan flop has only QN. The scan outputs are taken off whatever
# held them in the netlist.
proc stitch_chains {domains} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set band  [expr {int(10.0 * $dbu)}]

  foreach {flops inputs outputs} $domains {
    set keyed {}
    foreach inst $flops {
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 1 $keyed] {
      lappend ordered $entry
    }
    set ordered [lsort -integer -index 0 $ordered]

    set count  [llength $ordered]
    set chains [llength $inputs]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set first [expr {$chain * $count / $chains}]
      set last  [expr {($chain + 1) * $count / $chains - 1}]
      set previous [[$block findBTerm [lindex $inputs $chain]] getNet]
      for {set index $first} {$index <= $last} {incr index} {
        set inst [lindex $ordered $index 2]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
      }
      set port [$block findBTerm [lindex $outputs $chain]]
      set held [$port getNet]
      $port disconnect
      $port connect $previous
      sweep_net $held
    }
  }
}

# A scan output's old net keeps its driver, a buffer of the RTL's tie, under
# the port's own name. The netlist would then show the port with two drivers,
# so the net and the cells left driving nothing are removed.
proc sweep_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set inputs {}
        break
      }
    }
    if {[llength $inputs] || [[$inst getMaster] getType] eq "CORE_TIEHIGH" ||
        [string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        sweep_net $input
      }
    }
  }
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFHx* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# The clock port behind a flop, traced back through clock gates, buffers and
# inverters.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

proc scan_flops_of {clock} {
  set flops {}
  foreach inst [scan_flops] {
    if {[clock_port $inst] eq $clock} {
      lappend flops $inst
    }
  }
  return $flops
}
