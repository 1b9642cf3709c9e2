# ============================================================================
# clock.tcl : fetch slice clock tree and repair
# ============================================================================

source flow/fetch_slice/setup.tcl
source flow/lib/clock.tcl

clock_stage 30 10
