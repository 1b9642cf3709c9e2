# ============================================================================
# setup.tcl : program table settings for every stage
# ============================================================================

set ::level  program_table
set ::top    program_table
set ::macros {fakeram_256x64}
set ::blocks {}

set_thread_count $::env(THREADS)

source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set ::signal_layers M2-M6
set ::clock_layers  M4-M6

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set ::utilization   0.54
set ::clock_growth  1.17
set ::die_width     88.830
set ::die_height    92.0
set ::core_margin   1.08
set ::keep_out      1.0
set ::pin_channel   10.0
set ::empty_channel 12.0
set ::place_density 0.65

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# M6 is the only horizontal layer over the macros and its straps take a
# sixth of it, so it keeps a smaller reserve than the pin layers below.
set ::route_adjustment    {M2-M5 0.25 M6 0.10}
set ::route_setup_margin  0
set ::hold_margin         10
set ::eco_hold_margin     10
set ::eco_setup_floor     3
set ::eco_hold_buffers    {BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set ::eco_setup_hold_buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL}
set ::route_repair_design 1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Group, then the query that finds its place
set ::spare_groups {
  merge_table {registers u_merge_table.*}
  axi_master  {ports axi_*}
  ecc         {registers u_table.*}
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set ::scan_chains {clk {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]}}
