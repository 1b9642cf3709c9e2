# ============================================================================
# eco.tcl : program table functional ECO on the frozen database
# ============================================================================

source flow/program_table/setup.tcl

read_kit_libs $::macros $::blocks {slow fast}
load_stage clock
read_constraints constraints/program_table.sdc

save_stage eco
