# ============================================================================
# whaleback_l1i.sdc : top-level constraints in ps and fF
# ============================================================================

if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period [expr {$sdc_mode eq "shift" ? 10000 : 888}]
set ring_period [expr {$sdc_mode eq "shift" ? 10000 : 5000}]

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have typical views only, so they carry twice the cell derate.
set macro_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Fetch request and response
set fetch_in  [get_ports {fetch_req_valid* fetch_req_handle* fetch_req_offset* fetch_req_warp*}]
set fetch_out [get_ports {fetch_req_ready* fetch_rsp_*}]
set fetch_budget 578
set_input_delay  {*}$core -max $fetch_budget $fetch_in
set_input_delay  {*}$core -min 0             $fetch_in
set_output_delay {*}$core -max $fetch_budget $fetch_out
set_output_delay {*}$core -min 0             $fetch_out

# Drain
set_input_delay  {*}$core -max 445 [get_ports drain_ack*]
set_input_delay  {*}$core -min 0   [get_ports drain_ack*]
set_output_delay {*}$core -max $fetch_budget [get_ports drain_req_*]
set_output_delay {*}$core -min 0             [get_ports drain_req_*]

# AXI4 read master
set axi_in  [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set axi_out [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_rready}]
set axi_budget 400
set_input_delay  {*}$core -max $axi_budget $axi_in
set_input_delay  {*}$core -min 0           $axi_in
set_output_delay {*}$core -max $axi_budget $axi_out
set_output_delay {*}$core -min 0           $axi_out

# Scan, chains 0 to 12 in the core domain
# Outside shift the scan ports carry nothing, so their budget there only has
# to be met from anywhere on the die.
set scan_budget [expr {$sdc_mode eq "shift" ? 4000 : 100}]
set core_scan_in  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                              scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                              scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set_input_delay  {*}$core -max $scan_budget $core_scan_in
set_input_delay  {*}$core -min 0            $core_scan_in
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0            $core_scan_out

# ----------------------------------------------------------------------------
# Port budgets on ring_clk
# ----------------------------------------------------------------------------
# Register ring
set_input_delay  {*}$ring -max 2000 [get_ports ring_in_*]
set_input_delay  {*}$ring -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0    [get_ports ring_out_*]

# Scan, chain 13 in the ring domain
set_input_delay  {*}$ring -max $scan_budget [get_ports {scan_in[13]}]
set_input_delay  {*}$ring -min 0            [get_ports {scan_in[13]}]
set_output_delay {*}$ring -max $scan_budget [get_ports {scan_out[13]}]
set_output_delay {*}$ring -min 0            [get_ports {scan_out[13]}]

# Scan enable also reaches the ring domain's flops. While the flow leaves it
# free, it is timed there against ring_clk, and its paths timed against one
# clock into the other's domain are no crossing. It changes only between
# shift and capture, many cycles apart, so it is given two core periods to
# cross the die. Both sign-off modes hold it constant.
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$ring -max $scan_budget -add_delay [get_ports scan_en]
  set_input_delay {*}$ring -min 0            -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks clk]      -through [get_ports scan_en] -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -setup 2 -from [get_ports scan_en]
  set_multicycle_path -hold  1 -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and ring_rst_n are asserted asynchronously. rst_n reaches the core
# reset synchronizer and the six ring nodes' request synchronizers, and
# ring_rst_n the ring reset synchronizer and the nodes' 18 ring-side
# synchronizers. Each is bounded to its own domain's period there, and has no
# hold requirement because a synchronizer releases it.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# rst_n also forces fetch_req_ready, axi_arvalid and axi_rready low through
# an AND gate at the pins, so that these outputs fall within one core period
# of rst_n at its pin. The timer takes an output's external delay off a
# bound that ends there, so each bound adds that budget back.
set_max_delay -ignore_clock_latency [expr {$core_period + $fetch_budget}] -from [get_ports rst_n] \
  -to [get_ports fetch_req_ready*]
set_max_delay -ignore_clock_latency [expr {$core_period + $axi_budget}] -from [get_ports rst_n] \
  -to [get_ports {axi_arvalid axi_rready}]

# ----------------------------------------------------------------------------
# Ring-node handshakes
# ----------------------------------------------------------------------------
# The ring nodes cross between ring_clk and clk by request and acknowledge
# toggles through two-stage synchronizers, and the words they carry are held
# until the toggle is seen. Every path between the clocks is bounded by one
# core period so that a held word settles before its toggle arrives; hold does
# not apply across unrelated clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
