#!/bin/sh
# ============================================================================
# equiv_job.sh : eqcheck job for one level
# ============================================================================
# Arguments: top, Liberty files, clocks, threads.

top=$1
libs=$2
clocks=$3
threads=$4

quote_list() {
  printf '['
  first=1
  for item in $1; do
    [ $first -eq 1 ] || printf ', '
    printf "'%s'" "$item"
    first=0
  done
  printf ']'
}

cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quote_list "$libs")
mode: replace
golden_x: dont_care
coarse_cells: true
clock: $(quote_list "$clocks")
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 1200
report_json: report.json
JOB
