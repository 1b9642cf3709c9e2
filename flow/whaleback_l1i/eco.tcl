# ============================================================================
# eco.tcl : top level functional ECO on the frozen database
# ============================================================================

source flow/whaleback_l1i/setup.tcl

read_kit_libs $::macros $::blocks {slow fast}
load_stage clock
read_constraints constraints/whaleback_l1i.sdc

save_stage eco
