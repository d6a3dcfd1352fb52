#!/bin/sh
# Proves a layout netlist equal to the RTL with scan held off.
# usage: tools/equivalence.sh TOP NETLIST STAGES WORKDIR CLOCKS RTL...
set -e
top=$1 netlist=$2 stages=$3 work=$4 clocks=$5
shift 5

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$work/in"
work=$(realpath "$work")
cp "$netlist" "$work/in/net.v"
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

libs=""
for lib in $SS_LIBS $MACRO_SS_LIBS; do
  libs="$libs --lib $lib"
done
gatesyn ref --top "$top" $libs --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "$@"

# The job runs in the working folder, so the libraries go in by their real paths.
liberty=$(for lib in $SS_LIBS $MACRO_SS_LIBS; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')
clock_list=$(printf "'%s', " $clocks | sed 's/, $//')
control=""
if [ $(echo $clocks | wc -w) -gt 1 ]; then
  control="control_rule: off"
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clock_list]
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: 900
report_json: report.json
$control
JOB
cd "$work"
eqcheck --config job.yaml
