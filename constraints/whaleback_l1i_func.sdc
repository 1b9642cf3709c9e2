# ============================================================================
# whaleback_l1i_func.sdc : top level, functional mode
# ============================================================================

set sdc_mode func
source constraints/whaleback_l1i.sdc
