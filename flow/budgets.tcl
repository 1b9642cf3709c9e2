# ============================================================================
# budgets.tcl : pins and clock arrival of a routed partition
# ============================================================================

source flow/$::env(LEVEL)/setup.tcl

set source_dir $::env(BUDGET_FROM)
set corner     $::env(CORNER)
set out        $::env(BUDGET_OUT)

# One corner a session, as sign-off times it
read_kit_libs $::macros {} $corner
read_db $source_dir/final.odb
read_spef $source_dir/final.spef

set ::clock_tree_built 1
read_constraints constraints/${::level}_func.sdc
set_propagated_clock [all_clocks]

file mkdir [file dirname $out]
set table [open $out.part w]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# A pin's side is the die edge that its shape touches. Supply pins cover the
# die on the top layer and are left out.
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    lappend shapes {*}[$bpin getBoxes]
  }
  if {![llength $shapes]} {
    fault "pin $name has no shape"
    continue
  }
  set box [lindex $shapes 0]
  set side {}
  if {[$box yMax] == [$die yMax]} {
    lappend side N
  }
  if {[$box yMin] == [$die yMin]} {
    lappend side S
  }
  if {[$box xMin] == [$die xMin]} {
    lappend side W
  }
  if {[$box xMax] == [$die xMax]} {
    lappend side E
  }
  if {[llength $side] != 1} {
    fault "pin $name touches [llength $side] die edges"
    continue
  }
  puts $table [format "pin\t%s\t%s\t%s\t%s\t%.3f\t%.3f" $name [string tolower [$bterm getIoType]] $side \
                 [[$box getTechLayer] getName] \
                 [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
# Arrival is taken midway between early and late at each register's clock
# pin, with memories and clock gates left out, as the budgets' mean leaves
# them out.
proc midway {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

set written $out.sdc
write_sdc $written
set references {}
set channel [open $written]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} \
         $line -> clock pin]} {
    dict set references $clock $pin
  }
}
close $channel

set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro] || [string match fakeram* $master] || [string match ICG* $master]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [get_name $clock] [midway $pin]
  }
}

foreach clock [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $clock]
  if {![dict exists $references $clock]} {
    fault "the constraints name no reference register for $clock"
    continue
  }
  set reference [dict get $references $clock]
  puts $table [format "clock\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%s\t%.1f" $clock $corner [llength $values] \
                 [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                 [tcl::mathfunc::max {*}$values] $reference [midway [get_pins $reference]]]
}
if {![dict size $arrivals]} {
  fault "no register clock arrival could be read"
}

close $table
if {[llength $::stage_faults]} {
  exit 1
}
file rename -force $out.part $out
puts "budgets: wrote $out"
