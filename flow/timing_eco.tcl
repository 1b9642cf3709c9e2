# ============================================================================
# timing_eco.tcl : hold and setup repair on the routed database
# ============================================================================

source flow/$::env(LEVEL)/setup.tcl
source flow/lib/route.tcl
source flow/lib/clock.tcl

# Nets whose pins changed or whose cells moved, against a signature taken
# before an edit
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc changed_nets {before} {
  set changed {}
  dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

# Endpoints under a slack at one corner, from the end-point report
proc endpoints_under {type corner slack} {
  sta::redirect_string_begin
  report_checks -path_delay $type -corner $corner -slack_max $slack -group_path_count 1000 \
                -endpoint_path_count 1 -format end -digits 1
  set log [sta::redirect_string_end]
  set found {}
  foreach line [split $log "\n"] {
    if {[regexp {^\s*(\S+)(?:\s+\(\S+\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> pin value]} {
      lappend found $pin $value
    }
  }
  return $found
}

proc endpoint_slack {type corner pin} {
  set endpoint [expr {[string first / $pin] < 0 ? [get_ports $pin] : [get_pins $pin]}]
  sta::redirect_string_begin
  report_checks -path_delay $type -corner $corner -to $endpoint -format end -digits 1
  set log [sta::redirect_string_end]
  foreach line [split $log "\n"] {
    if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> value]} {
      return $value
    }
  }
  return -1e6
}

# The net that drives a pin, from the database
proc get_net_of {pin} {
  set block [ord::get_db_block]
  if {[regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name]} {
    return [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  }
  return [[$block findBTerm $pin] getNet]
}

proc pin_location {pin} {
  set block [ord::get_db_block]
  regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name
  lassign [[[$block findInst $inst_name] findITerm $pin_name] getAvgXY] found x y
  return [list $x $y]
}

# Takes out a buffer that insert_buffer added, joining its load to its
# driver's net again
proc undo_buffer {buffer} {
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# The wires come before the constraints, so that the port budgets take
# their reference register from extracted arrivals, as sign-off's do. They
# are read again after the constraints, which time a later load wrongly.
read_kit_libs $::macros $::blocks {slow fast}
load_stage routed
set_kit_parasitics
read_routed_parasitics build/$::level/routed.spef
set ::clock_tree_built 1
read_constraints constraints/$::level.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $::signal_layers -clock $::clock_layers
read_routed_parasitics build/$::level/routed.spef
report_corners "routed"
report_stage_paths build/$::level/eco_before_paths.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup and hold are repaired against the extracted wires of the routed
# layout, with the cells that stay kept in place.
set before [net_signatures]
set fillers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {*FILLER*} [[$inst getMaster] getName]] || [string match {*DECAP*} [[$inst getMaster] getName]]} {
    lappend fillers $inst
  }
}
foreach inst $fillers {
  odb::dbInst_destroy $inst
}

global_route -start_incremental
if {[llength $::blocks]} {
  balance_block_clocks build/$::level/clock_balance.rpt build/$::level/routed.spef
  report_corners "balanced"
}
repair_timing -setup -setup_margin $::eco_setup_floor -skip_cell_moves
repair_timing -hold -hold_margin $::eco_hold_margin -skip_cell_moves

# Repair keeps setup slack in hand on paths into a partition's pins, where
# the partition's own hold time is large. An endpoint left under the margin
# gets a buffer of its own, and then the buffers in front of it are swapped
# one at a time for slower ones (higher threshold, then lower drive). Each
# step is kept only while setup at the slow corner stays above a floor.
proc slower_buffers {master} {
  if {![regexp {^BUFx([0-9]+)(f?)_ASAP7_75t_(SL|L|R)$} $master -> drive strong flavor]} {
    return {}
  }
  set flavors [lrange {SL L R} [expr {[lsearch {SL L R} $flavor] + 1}] end]
  set found {}
  foreach candidate [lmap f $flavors {format BUFx%s%s_ASAP7_75t_%s $drive $strong $f}] {
    lappend found $candidate
  }
  foreach f [lrange {SL L R} [lsearch {SL L R} $flavor] end] {
    if {"BUFx2_ASAP7_75t_$f" ne $master} {
      lappend found BUFx2_ASAP7_75t_$f
    }
  }
  return $found
}

proc path_buffers {pin depth} {
  set buffers {}
  set net [get_net_of $pin]
  for {set level 0} {$level < $depth} {incr level} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      break
    }
    set inst [$output getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return $buffers
}

# The faster buffers for one, for the swaps below: the SLVT flavor of the
# same drive, then the strong SLVT drives.
proc faster_buffers {master} {
  if {![regexp {^BUFx([0-9]+)(f?)_ASAP7_75t_(SL|L|R)$} $master -> drive strong flavor]} {
    return {}
  }
  set found {}
  foreach candidate [list BUFx${drive}${strong}_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL] {
    if {$candidate ne $master && $candidate ni $found} {
      lappend found $candidate
    }
  }
  return $found
}

# Hold buffers in front of an output port
# A level that sets an output floor takes hold buffers out from in front of
# an output port that is under the floor at the slow corner, upstream first,
# one at a time, while hold at the fast corner, less the buffer's own delay
# there, stays at the hold floor. The wires are read again once at the end,
# not after each buffer: a joined net keeps its extracted wire without the
# new pin either way until it is routed again. A port still under the floor
# then has the buffers in front of it swapped for faster ones. The step runs
# before the hold repair below, which mends any endpoint that it leaves
# under the hold margin.
proc pin_delay {inst delay} {
  set a [get_pins [$inst getName]/A]
  set y [get_pins [$inst getName]/Y]
  set worst [expr {$delay eq "min" ? -1e9 : 1e9}]
  foreach edge {rise fall} {
    set value [expr {[get_property $y arrival_${delay}_$edge] - [get_property $a arrival_${delay}_$edge]}]
    set worst [expr {$delay eq "min" ? max($worst, $value) : min($worst, $value)}]
  }
  return $worst
}

# A buffer whose output net goes to one cell and no port is taken out by
# joining its load to its input net. One that drives the port is taken out
# the other way round, where its input net comes from one driver alone: that
# driver then drives the port's net.
proc single_load {inst} {
  set net [[$inst findITerm Y] getNet]
  expr {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0}
}

proc single_driver {inst} {
  set net [[$inst findITerm A] getNet]
  expr {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0}
}

proc undo_port_buffer {buffer} {
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set driver ""
  foreach iterm [$input getITerms] {
    if {[$iterm getInst] ne $buffer} {
      set driver $iterm
    }
  }
  odb::dbInst_destroy $buffer
  $driver disconnect
  $driver connect $output
  odb::dbNet_destroy $input
}

if {[info exists ::eco_output_setup_floor]} {
  set removed 0
  set swapped 0
  sta::redirect_string_begin
  report_checks -path_delay max -corner slow -to [all_outputs] -slack_max $::eco_output_setup_floor \
                -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1
  set log [sta::redirect_string_end]
  set ports {}
  foreach line [split $log "\n"] {
    if {[regexp {^\s*(\S+)\s+\(output\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> pin value]} {
      if {![dict exists $ports $pin] || $value < [dict get $ports $pin]} {
        dict set ports $pin $value
      }
    }
  }
  puts "eco: [dict size $ports] output ports under $::eco_output_setup_floor ps of setup at the slow corner"
  dict for {pin slack} $ports {
    set hold_before [endpoint_slack min fast $pin]
    set hold $hold_before
    set setup $slack
    set taken {}
    foreach inst [lreverse [path_buffers $pin 6]] {
      if {$setup >= $::eco_output_setup_floor} {
        break
      }
      if {![string match hold* [$inst getName]]} {
        continue
      }
      if {[single_load $inst]} {
        set undo undo_buffer
      } elseif {[single_driver $inst]} {
        set undo undo_port_buffer
      } else {
        continue
      }
      set fast_delay [pin_delay $inst min]
      if {$hold - $fast_delay < $::eco_output_hold_floor} {
        continue
      }
      lappend taken "[$inst getName] ([[$inst getMaster] getName])"
      $undo $inst
      set hold  [endpoint_slack min fast $pin]
      set setup [endpoint_slack max slow $pin]
      incr removed
    }
    # Where no hold buffer is left to take and the port is still under the
    # floor, the buffers in front of it are swapped for faster ones, one at
    # a time, while hold keeps the hold floor (or what it had, if less).
    set bound [expr {min($::eco_output_hold_floor, $hold)}]
    foreach inst [path_buffers $pin 3] {
      if {$setup >= $::eco_output_setup_floor} {
        break
      }
      set original [[$inst getMaster] getName]
      set best $original
      foreach candidate [faster_buffers $original] {
        $inst swapMaster [[ord::get_db] findMaster $candidate]
        set trial [endpoint_slack max slow $pin]
        if {[endpoint_slack min fast $pin] >= $bound && $trial > $setup} {
          set setup $trial
          set best $candidate
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      if {$best ne $original} {
        lappend taken "[$inst getName] from $original to $best"
        incr swapped
      }
    }
    set hold [endpoint_slack min fast $pin]
    if {[llength $taken]} {
      puts [format "eco: %s setup %.1f to %.1f ps, hold %.1f to %.1f ps: %s" $pin $slack $setup \
              $hold_before $hold [join $taken ", "]]
    }
  }
  puts "eco: $removed hold buffers taken out and $swapped buffers swapped for faster ones in front of output ports"
  read_routed_parasitics build/$::level/routed.spef
  report_corners "output hold buffers"
}

set endpoints [endpoints_under min fast $::eco_hold_margin]
puts "eco: [expr {[llength $endpoints] / 2}] endpoints under $::eco_hold_margin ps of hold at the fast corner"
foreach {pin slack} $endpoints {
  set setup_before [endpoint_slack max slow $pin]
  set hold [endpoint_slack min fast $pin]

  # The setup floor holds first. Where hold then stays negative, the same
  # steps run again down to no setup slack, since sign-off fails a hold miss
  # and flat timing, which the floor serves, is judged apart.
  foreach {floor target} [list $::eco_setup_floor $::eco_hold_margin 0.0 0.0] {
    if {$floor == 0.0 && $hold >= 0.0} {
      break
    }
    # The buffer stands at the endpoint, so that the extracted wire still
    # stands for the whole way from the driver. The fastest buffer that
    # reaches the margin is taken, else the one that gains most.
    if {$hold < $target} {
      lassign [pin_location $pin] x y
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set chosen ""
      foreach cell $::eco_hold_buffers {
        set buffer [sta::sta_to_db_inst [insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell \
                                          -location $location -buffer_name eco_hold -net_name eco_hold]]
        read_routed_parasitics build/$::level/routed.spef
        set trial [endpoint_slack min fast $pin]
        set setup [endpoint_slack max slow $pin]
        undo_buffer $buffer
        read_routed_parasitics build/$::level/routed.spef
        puts [format "eco: %s in front of %s would give hold %.1f ps, setup %.1f ps" $cell $pin $trial $setup]
        if {$setup >= $floor && $trial > $hold} {
          set chosen $cell
          if {$trial >= $target} {
            break
          }
        }
      }
      if {$chosen ne ""} {
        set buffer [sta::sta_to_db_inst [insert_buffer -load_pins [get_pins $pin] -buffer_cell $chosen \
                                          -location $location -buffer_name eco_hold -net_name eco_hold]]
        read_routed_parasitics build/$::level/routed.spef
        set hold [endpoint_slack min fast $pin]
        puts "eco: [$buffer getName] ($chosen) added in front of $pin"
      }
    }

    # Where no buffer reaches the margin, the buffers in front are swapped
    foreach inst [path_buffers $pin 2] {
      if {$hold >= $target} {
        break
      }
      set original [[$inst getMaster] getName]
      set best $original
      foreach candidate [slower_buffers $original] {
        $inst swapMaster [[ord::get_db] findMaster $candidate]
        set trial [endpoint_slack min fast $pin]
        if {[endpoint_slack max slow $pin] >= $floor && $trial > $hold} {
          set hold $trial
          set best $candidate
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      if {$best ne $original} {
        puts "eco: [$inst getName] from $original to $best"
      }
    }
  }

  puts [format "eco: %s hold %.1f to %.1f ps, setup %.1f to %.1f ps" $pin $slack $hold \
          $setup_before [endpoint_slack max slow $pin]]
}
# Setup at the slow corner on paths into a partition's pins is bounded by
# hold at the fast one. At an endpoint under the setup floor, the buffer in
# front is swapped for a faster one, with a buffer at the endpoint where
# hold would then fall under its margin. SLVT buffers lose less at the slow
# corner for the delay they add at the fast one, so the pair can meet both.
proc try_pair {pin inst candidate cell location} {
  $inst swapMaster [[ord::get_db] findMaster $candidate]
  set buffer ""
  if {$cell ne ""} {
    set buffer [sta::sta_to_db_inst [insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell \
                                      -location $location -buffer_name eco_setup -net_name eco_setup]]
    read_routed_parasitics build/$::level/routed.spef
  }
  return [list $buffer [endpoint_slack max slow $pin] [endpoint_slack min fast $pin]]
}

set endpoints [endpoints_under max slow $::eco_setup_floor]
puts "eco: [expr {[llength $endpoints] / 2}] endpoints under $::eco_setup_floor ps of setup at the slow corner"
foreach {pin slack} $endpoints {
  if {[llength [path_buffers $pin 1]] == 0} {
    continue
  }

  # An output port keeps its place, so the buffers in front of it, hold
  # buffers among them, are only swapped for faster ones, one at a time.
  if {[string first / $pin] < 0} {
    set hold_before [endpoint_slack min fast $pin]
    set setup $slack
    foreach inst [path_buffers $pin 3] {
      if {$setup >= $::eco_setup_floor} {
        break
      }
      set original [[$inst getMaster] getName]
      set best $original
      foreach candidate [faster_buffers $original] {
        $inst swapMaster [[ord::get_db] findMaster $candidate]
        set trial [endpoint_slack max slow $pin]
        if {[endpoint_slack min fast $pin] >= min($::eco_hold_margin, $hold_before) && $trial > $setup} {
          set setup $trial
          set best $candidate
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      if {$best ne $original} {
        puts "eco: [$inst getName] from $original to $best"
      }
    }
    puts [format "eco: %s setup %.1f to %.1f ps, hold %.1f to %.1f ps" $pin $slack $setup \
            $hold_before [endpoint_slack min fast $pin]]
    continue
  }

  set inst [lindex [path_buffers $pin 1] 0]
  set original [[$inst getMaster] getName]
  set hold_before [endpoint_slack min fast $pin]
  lassign [pin_location $pin] x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

  set best [list $slack $original ""]
  foreach candidate [faster_buffers $original] {
    foreach cell [concat {{}} $::eco_setup_hold_buffers] {
      lassign [try_pair $pin $inst $candidate $cell $location] buffer setup hold
      if {$buffer ne ""} {
        undo_buffer $buffer
        read_routed_parasitics build/$::level/routed.spef
      }
      if {$hold >= min($::eco_hold_margin, $hold_before) && $setup > [lindex $best 0]} {
        set best [list $setup $candidate $cell]
      }
    }
  }

  lassign $best setup candidate cell
  if {$candidate eq $original} {
    $inst swapMaster [[ord::get_db] findMaster $original]
    puts [format "eco: %s setup %.1f ps, no pair of buffers gains without breaking hold" $pin $slack]
    continue
  }
  lassign [try_pair $pin $inst $candidate $cell $location] buffer setup hold
  puts [format "eco: %s setup %.1f to %.1f ps, hold %.1f to %.1f ps, %s from %s to %s%s" $pin $slack $setup \
          $hold_before $hold [$inst getName] $original $candidate \
          [expr {$buffer eq "" ? "" : ", [$buffer getName] ($cell) added"}]]
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# A level that skips slew repair on global routes has it here, on the
# extracted wires and net by net: the driver of each pin over its limit
# takes the next larger size of its own kind and flavor. Repair of the whole
# top on its own estimate of the wires buffered 4,289 nets and lost 148 ps
# of setup (run 79).
proc next_size {master} {
  if {![regexp {^(.*)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_(SL|L|R)$} $master -> kind drive fraction strong flavor]} {
    return ""
  }
  set current [expr {$drive + ($fraction eq "" ? 0 : 0.5)}]
  set best ""
  set best_drive 1e9
  foreach cell [get_lib_cells */${kind}x*_ASAP7_75t_$flavor] {
    set name [get_name $cell]
    if {[regexp {^.*x([0-9]+)(p[0-9]+)?f?_ASAP7} $name -> other other_fraction] &&
        ![string match *xp* $name]} {
      set size [expr {$other + ($other_fraction eq "" ? 0 : 0.5)}]
      if {$size > $current && $size < $best_drive} {
        set best $name
        set best_drive $size
      }
    }
  }
  return $best
}

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin] && $pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}

if {!$::route_repair_design} {
  for {set round 0} {$round < 4} {incr round} {
    set drivers {}
    foreach name [slew_violators] {
      set pin [get_pins $name]
      set driver [expr {[get_property $pin direction] eq "output" ? $pin :
                        [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]}]
      if {[llength $driver] == 1} {
        set inst [get_cells -of_objects $driver]
        if {[get_full_name $inst] ni $drivers} {
          lappend drivers [get_full_name $inst]
        }
      }
    }
    if {![llength $drivers]} {
      break
    }
    foreach name $drivers {
      set inst [get_cells $name]
      set master [get_property $inst ref_name]
      set larger [next_size $master]
      if {$larger eq ""} {
        puts "eco: $name ($master) is over the slew limit and has no larger size"
        continue
      }
      replace_cell $inst $larger
      puts "eco: $name from $master to $larger for slew"
    }
  }
  puts "eco: [llength [slew_violators]] pins over the slew limit after the slew repair"
}

detailed_placement
check_placement
report_corners "repaired"

# The router keeps a net's old wires where its pins changed, so those wires
# are taken off and the nets routed again.
set changed [changed_nets $before]
set block [ord::get_db_block]
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [llength $changed] nets changed"

# ----------------------------------------------------------------------------
# Route and fill
# ----------------------------------------------------------------------------
filler_placement $::fill_cells
connect_supplies
check_placement

lassign [split $::signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
               -output_drc build/$::level/eco_drc.rpt -verbose 1

set antennas [check_antennas -report_file build/$::level/eco_antenna.rpt]
if {$antennas > 0} {
  fault "$antennas antenna violations"
}
set markers build/$::level/eco_drc.rpt
if {[file exists $markers] && [file size $markers] > 0} {
  fault "router markers left, see $markers"
} else {
  puts "eco: no router markers"
}
check_macros
check_supplies
check_port_buffers

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
close_stage final
write_sdc build/$::level/final.sdc
