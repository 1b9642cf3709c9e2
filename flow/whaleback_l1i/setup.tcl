# ============================================================================
# setup.tcl : top-level settings for every stage
# ============================================================================

set ::level  whaleback_l1i
set ::top    whaleback_l1i
set ::macros {fakeram7_256x256 fakeram_256x64}
set ::blocks {fetch_slice program_table}

set_thread_count $::env(THREADS)

source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set ::signal_layers M2-M7
set ::clock_layers  M4-M7

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set ::die_least     600.0
set ::core_margin   1.08
set ::edge_strip    5.0
set ::centre_column 40.0
set ::node_column   18.0
set ::route_strip   5.0
set ::keep_out      1.0
set ::pin_channel   10.0
set ::empty_channel 12.0
set ::place_density 0.60

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set ::scan_chains {clk      {scan_in[10] scan_in[11] scan_in[12]} {scan_out[10] scan_out[11] scan_out[12]}
                   ring_clk {scan_in[13]}                         {scan_out[13]}}
