# ============================================================================
# fetch_slice.sdc : fetch slice constraints in ps and fF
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
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Fetch request and response
set fetch_in  [get_ports {fetch_req_valid* fetch_req_handle* fetch_req_offset* fetch_req_warp*}]
set fetch_out [get_ports {fetch_req_ready* fetch_rsp_*}]
set_input_delay  {*}$core -max 650 $fetch_in
set_input_delay  {*}$core -min 0   $fetch_in
set_output_delay {*}$core -max 650 $fetch_out
set_output_delay {*}$core -min 0   $fetch_out

# Drain
set_input_delay  {*}$core -max 520 [get_ports drain_ack]
set_input_delay  {*}$core -min 0   [get_ports drain_ack]
set_output_delay {*}$core -max 650 [get_ports drain_req_*]
set_output_delay {*}$core -min 0   [get_ports drain_req_*]

# Miss toward the L1.5
set_input_delay  {*}$core -max 420 [get_ports miss_ready]
set_input_delay  {*}$core -min 0   [get_ports miss_ready]
set_output_delay {*}$core -max 420 [get_ports {miss_valid miss_handle* miss_line*}]
set_output_delay {*}$core -min 0   [get_ports {miss_valid miss_handle* miss_line*}]

# Fill broadcast
set_input_delay  {*}$core -max 420 [get_ports fill_*]
set_input_delay  {*}$core -min 0   [get_ports fill_*]

# Retirement
set_input_delay  {*}$core -max 560 [get_ports {retire_valid retire_handle* retire_free}]
set_input_delay  {*}$core -min 0   [get_ports {retire_valid retire_handle* retire_free}]
set_output_delay {*}$core -max 560 [get_ports {retire_drained retire_done}]
set_output_delay {*}$core -min 0   [get_ports {retire_drained retire_done}]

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
