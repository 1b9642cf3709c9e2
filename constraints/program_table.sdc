# ============================================================================
# program_table.sdc : program table constraints in ps and fF
# ============================================================================

if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period [expr {$sdc_mode eq "shift" ? 10000 : 888}]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The flow leaves scan_en free so that functional and shift paths are both
# repaired. Each sign-off mode holds it at its own value.
if {$sdc_mode eq "func"} {
  # Functional mode: scan multiplexers select D and clock gates follow ENA.
  set_case_analysis 0 [get_ports scan_en]
}
if {$sdc_mode eq "shift"} {
  # Shift mode: scan multiplexers select SI and clock gates stay open.
  set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
# The partition's timing views leave the drivers out, or every arc of the
# view would carry the driver's delay.
if {$sdc_mode ne "abstract"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have typical views only, so they carry twice the cell derate.
set macro_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# AXI4 read master, beside the die's west edge
# The inputs also carry the time by which the top clocks the table's
# registers ahead of its own.
set_input_delay  {*}$core -max 510 [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set_input_delay  {*}$core -min 0   [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set_output_delay {*}$core -max 450 [get_ports {axi_arvalid axi_arid* axi_araddr* axi_rready}]
set_output_delay {*}$core -min 0   [get_ports {axi_arvalid axi_arid* axi_araddr* axi_rready}]

# Requests from the L1.5
set_input_delay  {*}$core -max 400 [get_ports {pt_req_valid pt_req_handle* pt_req_line*}]
set_input_delay  {*}$core -min 0   [get_ports {pt_req_valid pt_req_handle* pt_req_line*}]
set_output_delay {*}$core -max 400 [get_ports pt_req_ready]
set_output_delay {*}$core -min 0   [get_ports pt_req_ready]

# Fill toward the broadcast register at the die centre
set_input_delay  {*}$core -max 400 [get_ports pt_fill_ready]
set_input_delay  {*}$core -min 0   [get_ports pt_fill_ready]
set_output_delay {*}$core -max 400 [get_ports {pt_fill_valid pt_fill_handle* pt_fill_line* pt_fill_beat pt_fill_error pt_fill_install pt_fill_data*}]
set_output_delay {*}$core -min 0   [get_ports {pt_fill_valid pt_fill_handle* pt_fill_line* pt_fill_beat pt_fill_error pt_fill_install pt_fill_data*}]

# Retirement, toward the four slices and the L1.5
set_input_delay  {*}$core -max 560 [get_ports {retire_drained* retire_done* l15_walk_done retire_path_quiet}]
set_input_delay  {*}$core -min 0   [get_ports {retire_drained* retire_done* l15_walk_done retire_path_quiet}]
set_output_delay {*}$core -max 560 [get_ports {retire_valid retire_handle* retire_free l15_walk_valid}]
set_output_delay {*}$core -min 0   [get_ports {retire_valid retire_handle* retire_free l15_walk_valid}]

# Register interface
set_input_delay  {*}$core -max 300 [get_ports reg_req_*]
set_input_delay  {*}$core -min 0   [get_ports reg_req_*]
set_output_delay {*}$core -max 300 [get_ports {reg_rsp_* init_done}]
set_output_delay {*}$core -min 0   [get_ports {reg_rsp_* init_done}]

# Synchronized reset from the top's reset tree
set_input_delay  {*}$core -max 300 [get_ports rst_n]
set_input_delay  {*}$core -min 0   [get_ports rst_n]

# Scan
# Outside shift the scan ports carry nothing, so their budget there only has
# to be met from anywhere on the die.
set scan_budget [expr {$sdc_mode eq "shift" ? 4000 : 100}]
set_input_delay  {*}$core -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core -min 0            [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0            [get_ports scan_out*]
