# ============================================================================
# whaleback_l1i_shift.sdc : top level, scan shift mode
# ============================================================================

set sdc_mode shift
source constraints/whaleback_l1i.sdc
