# ============================================================================
# program_table_shift.sdc : program table, scan shift mode
# ============================================================================

set sdc_mode shift
source constraints/program_table.sdc
