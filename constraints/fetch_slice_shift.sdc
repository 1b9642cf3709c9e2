# ============================================================================
# fetch_slice_shift.sdc : fetch slice, scan shift mode
# ============================================================================

set sdc_mode shift
source constraints/fetch_slice.sdc
