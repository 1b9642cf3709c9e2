# ============================================================================
# synth.tcl : gatesyn synthesis of one level, scan-ready
# ============================================================================

set top       $::env(SYNTH_TOP)
set out       $::env(SYNTH_OUT)
set blackbox  [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first library sets the time unit (ps), so the macros' views come last.
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set rtl_options [list -top $top]
foreach module $blackbox {
  lappend rtl_options -blackbox $module
}
# Values that the RTL leaves open (a read past the end of the fill-buffer
# lines) are fixed as the text is read, so that a resynthesis of patched RTL
# takes the same values and an ECO patch holds only what the patch changes.
read_rtl {*}$rtl_options -undefined fixed {*}$::env(SYNTH_FILES)

# Registers keep their names and are never merged or inverted, so that
# sign-off's RTL check and the equivalence checker pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
synthesize -stages $out/stages

write_netlist $out/synth.v
write_register_record $out/registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_cell_usage                    > $out/cells.rpt
report_design_area                   > $out/area.rpt
report_checks -path_count 20 -digits 1 > $out/paths.rpt
report_wns -digits 1                 > $out/wns.rpt
report_tns -digits 1                 > $out/tns.rpt
report_memories                      > $out/memories.rpt
