# ============================================================================
# program_table_func.sdc : program table, functional mode
# ============================================================================

set sdc_mode func
source constraints/program_table.sdc
