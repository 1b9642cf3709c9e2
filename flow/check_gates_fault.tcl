# ============================================================================
# check_gates_fault.tcl : the stage gates refuse a damaged placed slice
# ============================================================================

source flow/fetch_slice/setup.tcl

read_kit_libs $::macros $::blocks slow
load_stage place

# Four planted faults: a constraint file that names a port that does not
# exist and leaves the other ports unconstrained, a macro turned so that its
# pins run upright, and a cell cut off its supply.
read_constraints tests/cases/constraint_no_port.sdc
check_constraints

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    break
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
      }
    }
    break
  }
}

check_macros
check_supplies

set expected {"constraint:" "unconstrained endpoints" "stands in R90" "is unconnected"}
set missed {}
foreach text $expected {
  if {[lsearch -glob $::stage_faults "*$text*"] < 0} {
    lappend missed $text
  }
}
if {[llength $missed]} {
  puts "check-gates-fault: the gates let through: $missed"
  exit 1
}
puts "check-gates-fault: the gates refused all four planted faults, as they should"
exit 0
