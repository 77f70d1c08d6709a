#!/bin/sh
# eqcheck job for one level: eqcheck_job.sh TOP CLOCKS LIBERTY WALL_SECONDS THREADS
top=$1
clocks=$2
libraries=$3
wall=$4
threads=$5

quoted() {
  printf "'%s', " $1 | sed 's/, $//'
}

cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(quoted "$libraries")]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(quoted "$clocks")]
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: $wall
threads: $threads
report_json: 'report.json'
JOB

# Two clocks need the control rule off; crossings are judged at sign-off.
set -- $clocks
if [ $# -gt 1 ]; then
  echo "control_rule: off"
fi
