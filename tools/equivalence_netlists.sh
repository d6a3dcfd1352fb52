#!/bin/sh
# Proves two mapped netlists equal, register by register, with scan held off.
# usage: tools/equivalence_netlists.sh TOP GOLDEN CANDIDATE WORKDIR CLOCKS
set -e
top=$1 golden=$2 candidate=$3 work=$4 clocks=$5

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$work/in"
work=$(realpath "$work")
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"
printf '/* macros compared at their pins */\n' > "$work/in/boxes.v"

liberty=$(for lib in $SS_LIBS $MACRO_SS_LIBS; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')
clock_list=$(printf "'%s', " $clocks | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/boxes.v']
  - ['in/candidate.v', 'in/boxes.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clock_list]
constants: {scan_en: 0}
threads: ${THREADS:-4}
budget_wall_s: 900
report_json: report.json
JOB
cd "$work"
eqcheck --config job.yaml
