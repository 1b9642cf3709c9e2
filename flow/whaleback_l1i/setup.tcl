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
set ::axi_strip     15.0
set ::centre_column 40.0
set ::node_column   18.0
set ::route_strip   10.0
set ::keep_out      1.0
set ::pin_channel   10.0
set ::empty_channel 12.0
set ::place_density 0.60

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# M6 is the only horizontal layer over the memories and partitions, so it
# keeps a smaller reserve than the others.
set ::route_adjustment    {M2-M5 0.25 M6 0.10 M7 0.25}
# Global route keeps setup in hand for the detailed route. The timing ECO
# reads the wires as sign-off extracts them and agrees with it within a
# picosecond. It keeps 5 ps of setup because flat timing reads the slices'
# fetch inputs 2 to 4 ps worse than the partitions' timing views do, and
# only 3 ps of hold, since those inputs leave a window of a few picoseconds
# between setup at the slow corner and hold at the fast.
set ::route_setup_margin  6
set ::hold_margin         10
set ::eco_hold_margin     3
set ::eco_setup_floor     5
# Flat timing reads the slices' output paths up to 18 ps worse at SS than
# the top's own timing does, where the register nearest the mean arrival of
# the whole design lies in another slice (run 79). Hold buffers that the
# global route put in front of output ports come out again in the timing
# ECO while setup there is under 30 ps, as long as hold keeps 20 ps, and
# the buffers left in front of such a port are swapped for faster ones.
set ::eco_output_setup_floor 30
set ::eco_output_hold_floor  20
set ::eco_hold_buffers    {BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set ::eco_setup_hold_buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL}

# Slew and load are repaired at placement. Run again on global routes,
# repair_design took the detours of the long nets for long wires and
# buffered 18,941 nets, which grew the top's cells by 64%.
set ::route_repair_design 0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Group, then the query that finds its place. The spread puts a group on
# every 80 um grid point with top logic around it, port buffers aside.
set ::spare_groups {
  l15_pipeline {registers u_l15.u_pipeline.*}
  miss_arbiter {registers u_miss_arbiter.*}
  ring_node0   {registers u_ring_node0.*}
  ring_node1   {registers u_ring_node1.*}
  ring_node2   {registers u_ring_node2.*}
  ring_node3   {registers u_ring_node3.*}
  ring_node4   {registers u_ring_node4.*}
  ring_node5   {registers u_ring_node5.*}
  spread       {spread 80.0 25.0 80 8.0}
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set ::scan_chains {clk      {scan_in[10] scan_in[11] scan_in[12]} {scan_out[10] scan_out[11] scan_out[12]}
                   ring_clk {scan_in[13]}                         {scan_out[13]}}
