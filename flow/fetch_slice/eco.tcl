# ============================================================================
# eco.tcl : fetch slice functional ECO on the frozen database
# ============================================================================

source flow/fetch_slice/setup.tcl

read_kit_libs $::macros $::blocks {slow fast}
load_stage clock
read_constraints constraints/fetch_slice.sdc

save_stage eco
