#!/bin/sh
# ============================================================================
# stage_summary.sh : closing lines of one layout stage
# ============================================================================

grep -h -E '^(outline|logic|middle|scan|stage|timing|area|utilization|FLOW)' "$1" || true
