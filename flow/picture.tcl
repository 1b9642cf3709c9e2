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

# Cells and macros only: the supply straps and signal wires would hide the
# placement at this size.
save_image -width $::env(WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $image
