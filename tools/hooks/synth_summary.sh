#!/bin/sh
# ============================================================================
# synth_summary.sh : cell count and slack of one synthesis
# ============================================================================

out=$1
grep -h 'FLOW-040' "$out/synth.log" | sed 's/^Note: //'
tail -1 "$out/wns.rpt"; tail -1 "$out/tns.rpt"
