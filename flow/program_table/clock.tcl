# ============================================================================
# clock.tcl : program table clock tree and repair
# ============================================================================

source flow/program_table/setup.tcl
source flow/lib/clock.tcl

clock_stage 30 10
