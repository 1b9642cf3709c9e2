# ============================================================================
# clock.tcl : top level clock tree and repair
# ============================================================================

source flow/whaleback_l1i/setup.tcl
source flow/lib/clock.tcl

clock_stage 30 10
