# ============================================================================
# flat_timing.tcl : top and partitions timed flat, one corner
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/checks.tcl

set_thread_count $::env(THREADS)
set mode    $::env(MODE)
set corner  $::env(CORNER)
set session $::env(SESSION)
set out     build/$::env(LEVEL)/$session
file mkdir build/$::env(LEVEL)

proc stop {text} {
  fault $text
  puts "timing: flat $::session stopped, FAIL"
  exit 1
}

# Size and time of each input as it is read, to be compared at the end
set inputs {}
proc note_input {file} {
  dict set ::inputs $file [list [file size $file] [file mtime $file]]
}

# ----------------------------------------------------------------------------
# Views and netlists
# ----------------------------------------------------------------------------
# The partitions are linked from their routed netlists, not from their
# abstract views, so their macros are read here as well.
set macros {fakeram7_256x256 fakeram_256x64 fakeram_256x128 fakeram7_128x64}
if {[catch {read_kit_lefs $macros {}} message]} {
  stop "LEF: $message"
}
if {[catch {read_kit_libs $macros {} $corner} message]} {
  stop "Liberty: $message"
}

foreach level {whaleback_l1i fetch_slice program_table} {
  set netlist build/$level/final.v
  if {![file exists $netlist]} {
    stop "netlist $netlist is missing"
  }
  note_input $netlist
  read_verilog $netlist
}
if {[catch {link_design whaleback_l1i -hier} message]} {
  stop "link: $message"
}

# Partition instances
# Linking names each further copy of a module after its instance
# (fetch_slice_u_slice1), which is taken off to find the module.
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} {
    set name [get_full_name $cell]
    dict set partitions $name [regsub "_$name\$" [get_property $cell ref_name] ""]
  }
}
if {![dict size $partitions]} {
  stop "no partition instance is linked"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# FLAT_SPEF replaces the file of an instance, for the fault cases.
set spefs [dict create {} build/whaleback_l1i/final.spef]
dict for {name module} $partitions {
  dict set spefs $name build/$module/final.spef
}
if {[info exists ::env(FLAT_SPEF)]} {
  set spefs [dict merge $spefs $::env(FLAT_SPEF)]
}

dict for {path file} $spefs {
  set owner [expr {$path eq "" ? "the top" : $path}]
  set design [expr {$path eq "" ? "whaleback_l1i" : [dict get $partitions $path]}]
  if {![file exists $file]} {
    stop "SPEF $file for $owner is missing"
  }
  note_input $file
  set channel [open $file]
  set head [read $channel 4096]
  close $channel
  if {![regexp {\*DESIGN "([^"]+)"} $head -> found] || $found ne $design} {
    stop "SPEF $file for $owner does not describe $design"
  }
}

proc read_parasitics {spefs} {
  dict for {path file} $spefs {
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets take their reference register from the clock arrivals as
# the SDC is read, so the parasitics come first. They are read again after
# the SDC, because a load set after a SPEF is timed wrongly until then.
read_parasitics $spefs
set ::clock_tree_built 1
read_constraints constraints/whaleback_l1i_$mode.sdc
set_propagated_clock [all_clocks]

# Every fakeram has a typical view only. The top's constraints derate its own
# two macros by 10% and each partition's constraints its own, so the slices'
# macros would keep the plain 5% here without these lines.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

read_parasitics $spefs

# Scan enable inside the partitions
# Each partition's own constraints hold scan_en at its pin. Flat, that value
# must arrive from the top's case analysis through the top's buffers.
set scan_value [dict get {func 0 shift 1} $mode]
dict for {name module} $partitions {
  sta::redirect_string_begin
  report_constant [get_pins $name/scan_en]
  set values {}
  foreach {line value} [regexp -all -inline -line {^\S+\s+([01X])\M} [sta::redirect_string_end]] {
    lappend values $value
  }
  if {[lsort -unique $values] ne $scan_value} {
    fault "scan_en inside $name is [join [lsort -unique $values] /], not $scan_value"
  }
}

# ----------------------------------------------------------------------------
# Port budget reference
# ----------------------------------------------------------------------------
# Read flat, the SDC counts the port budgets from the register nearest the
# mean arrival of every register of the clock, the partitions' included,
# which is the mean that the cores see. The register that the top's routed
# database was closed against is named beside it, with its arrival.
set final_sdc build/whaleback_l1i/final.sdc
if {![file exists $final_sdc]} {
  stop "$final_sdc is missing"
}
note_input $final_sdc
set channel [open $final_sdc]
set closed {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} \
         $line -> clock pin]} {
    dict set closed $clock $pin
  }
}
close $channel

set written $out.ports.sdc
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
if {![dict size $references]} {
  fault "no port delay with a reference register was found in $written"
}

proc midway {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}
set reference_lines {}
dict for {clock pin} $references {
  set line [format "%-10s flat mean  %-70s %8.1f ps" $clock $pin [midway [get_pins $pin]]]
  lappend reference_lines $line
  puts "reference: $session, $line"
  if {[dict exists $closed $clock]} {
    set top_pin [dict get $closed $clock]
    set line [format "%-10s top        %-70s %8.1f ps" $clock $top_pin [midway [get_pins $top_pin]]]
    lappend reference_lines $line
    puts "reference: $session, $line"
  } else {
    fault "$final_sdc names no reference register for $clock"
  }
}

# ----------------------------------------------------------------------------
# Annotation and constraint checks
# ----------------------------------------------------------------------------
# A driver without parasitics passes only where its net has no other pin,
# such as an unused macro output or full-adder carry.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set dangling 0
set unannotated 0
set partial 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    if {$section eq "partial"} {
      incr partial
    } elseif {[llength [get_pins -of_objects [get_nets -of_objects [sta::find_pin $name]]]] <= 1} {
      incr dangling
    } else {
      incr unannotated
      if {$unannotated <= 5} {
        puts "unannotated driver $name"
      }
    }
  }
}
if {![regexp {Found \d+ unannotated} $annotation] || ![regexp {Found \d+ partially} $annotation]} {
  fault "the parasitic annotation report could not be read"
}
if {$unannotated} {
  fault "$unannotated drivers with loads have no parasitics"
}
if {$partial} {
  fault "$partial drivers are partly annotated"
}

# In shift, scan_en holds every clock gate open. A timer that passes no edge
# through a gate held so leaves the gated registers unclocked, which stops
# the session here.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_log [sta::redirect_string_end]
set unconstrained 0
set unclocked 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_log -> unconstrained
regexp {There (?:is|are) (\d+) unclocked} $setup_log -> unclocked
if {$unconstrained} {
  fault "$unconstrained unconstrained endpoints"
}
if {$unclocked} {
  fault "$unclocked unclocked register pins"
}

# ----------------------------------------------------------------------------
# Slack by level
# ----------------------------------------------------------------------------
# Every endpoint's worst slack, from one line a path group, and each
# endpoint counted under the top or the partition instance that holds it.
proc level_of {pin} {
  set head [lindex [split $pin /] 0]
  expr {[dict exists $::partitions $head] ? $head : "top"}
}

proc endpoint_slacks {delay} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -group_path_count 10000000 -format end -digits 2
  set slacks {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^(\S+)\s.*\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> pin slack]} {
      if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
        dict set slacks $pin $slack
      }
    }
  }
  set levels {}
  dict for {pin slack} $slacks {
    set level [level_of $pin]
    if {![dict exists $levels $level]} {
      dict set levels $level [list $slack 0 0]
    }
    lassign [dict get $levels $level] worst count failing
    dict set levels $level [list [expr {min($worst, $slack)}] [incr count] [expr {$failing + ($slack < 0)}]]
  }
  return $levels
}

set setup_levels [endpoint_slacks max]
set hold_levels  [endpoint_slacks min]
if {![dict size $setup_levels] || ![dict size $hold_levels]} {
  fault "no endpoint slack could be read"
}

set setup_wns   [worst_slack -max]
set setup_tns   [total_negative_slack -max]
set setup_count [sta::endpoint_violation_count max]
set hold_wns    [worst_slack -min]
set hold_tns    [total_negative_slack -min]
set hold_count  [sta::endpoint_violation_count min]

# ----------------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------------
# The arrival taken is midway between early and late, which leaves out the
# equal early and late derates. Memories and clock gates are no registers
# of the tree here, as in the budgets' mean. A slice's port registers are
# its fetch skid (F0) and response (F4) registers.
set port_patterns {*/g_port\[*\].u_skid.* */u_response.g_port_data\[*\].* */u_response.rsp_*}

set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master] || [string match ICG* $master]} {
    continue
  }
  set arrival [midway $pin]
  set name [get_full_name $cell]
  set level [level_of $name]
  set groups [list $level all]
  foreach pattern $port_patterns {
    if {[string match $pattern [string map {\\ {}} $name]]} {
      lappend groups "$level ports"
      break
    }
  }
  foreach clock [get_property $pin clocks] {
    foreach group $groups {
      dict lappend arrivals [list [get_name $clock] $group] $arrival
    }
  }
}
if {![dict size $arrivals]} {
  fault "no register clock arrival could be read"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set levels [concat top [lsort [dict keys $partitions]]]

set report [open $out.rpt w]
set figures [open $out.tsv w]
puts $report "Flat timing, mode $mode, corner $corner"
puts $report ""
puts $report [format "%-40s %12s  %s" "File" "Bytes" "Written (UTC)"]
dict for {file stamp} $inputs {
  lassign $stamp size time
  puts $report [format "%-40s %12d  %s" $file $size [clock format $time -format "%Y-%m-%d %H:%M:%S" -gmt 1]]
  if {[list [file size $file] [file mtime $file]] ne $stamp} {
    fault "$file was written again while it was timed"
  }
}
puts $report ""
puts $report [format "%-20s %10s %12s %10s" "Check" "WNS (ps)" "TNS (ps)" "Failing"]
puts $report [format "%-20s %10.1f %12.1f %10d" setup $setup_wns $setup_tns $setup_count]
puts $report [format "%-20s %10.1f %12.1f %10d" hold $hold_wns $hold_tns $hold_count]
puts $report [format "%-20s %10d" "unconstrained" $unconstrained]
puts $report [format "%-20s %10d" "dangling drivers" $dangling]
puts $report ""
puts $report "Budget reference registers (arrival midway between early and late)"
foreach line $reference_lines {
  puts $report "  $line"
}
puts $report ""
puts $report [format "%-16s %10s %10s %10s %10s %10s" "Level" "Endpoints" "Setup" "Failing" "Hold" "Failing"]
puts $figures "session $session"
puts $figures "setup $setup_wns $setup_tns $setup_count"
puts $figures "hold $hold_wns $hold_tns $hold_count"
puts $figures "unconstrained $unconstrained"
foreach level $levels {
  if {![dict exists $setup_levels $level] || ![dict exists $hold_levels $level]} {
    fault "no endpoint of $level was timed"
    continue
  }
  lassign [dict get $setup_levels $level] setup count setup_failing
  lassign [dict get $hold_levels $level] hold - hold_failing
  puts $report [format "%-16s %10d %10.1f %10d %10.1f %10d" $level $count $setup $setup_failing $hold $hold_failing]
  puts $figures "level $level $setup $hold $setup_failing $hold_failing"
  puts [format "timing: flat %s in %s, setup %.1f ps, hold %.1f ps" $session $level $setup $hold]
}
puts $report ""
puts $report [format "%-10s %-22s %10s %10s %10s %10s %10s" "Clock" "Level" "Registers" "Min (ps)" "Mean (ps)" "Max (ps)" "Skew (ps)"]
foreach clock [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 0}]] {
  foreach level [concat {*}[lmap level $levels {list $level "$level ports"}] all] {
    if {![dict exists $arrivals [list $clock $level]]} {
      continue
    }
    set times [dict get $arrivals [list $clock $level]]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-10s %-22s %10d %10.1f %10.1f %10.1f %10.1f" \
                    $clock $level [llength $times] $low $mean $high [expr {$high - $low}]]
    puts $figures "clock $clock [string map {" " _} $level] [llength $times] $low $mean $high"
  }
}
puts $report ""
puts $report "Constraint check"
puts $report [expr {$setup_log eq "" ? "  clean" : $setup_log}]
puts $report ""
puts $report "The ten worst paths of each path group follow, setup first, worst first."
puts $report ""
close $report
close $figures

report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $out.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $out.rpt

set verdict [expr {$setup_wns < 0 || $hold_wns < 0 || [llength $::stage_faults] ? "FAIL" : "PASS"}]
puts [format "timing: flat %s, setup %.1f ps (tns %.1f ps, %d failing), hold %.1f ps (tns %.1f ps, %d failing), %d unconstrained, %s" \
       $session $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count $unconstrained $verdict]

if {[llength $::stage_faults]} {
  exit 1
}
