# ============================================================================
# picture.tcl : layout picture of one level's database
# ============================================================================

source flow/lib/kit.tcl

set level  $::env(LEVEL)
set stage  $::env(STAGE)
set image  $::env(IMAGE)
set macros [dict get {
  fetch_slice   {fakeram_256x128 fakeram7_128x64}
  program_table {fakeram_256x64}
  whaleback_l1i {fakeram7_256x256 fakeram_256x64}
} $level]
set blocks [dict get {
  fetch_slice   {}
  program_table {}
  whaleback_l1i {fetch_slice program_table}
} $level]

read_kit_lefs $macros $blocks
read_def build/$level/$stage.def

# Cells and macros only before routing, since the supply straps would hide
# the placement at this size. A routed picture adds the signal and clock
# wires.
set wires [expr {$stage eq "final" ? "true" : "false"}]
save_image -width $::env(WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $wires] -display_option [list Nets/Clock $wires] \
  $image
