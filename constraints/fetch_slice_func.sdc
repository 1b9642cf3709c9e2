# ============================================================================
# fetch_slice_func.sdc : fetch slice, functional mode
# ============================================================================

set sdc_mode func
source constraints/fetch_slice.sdc
