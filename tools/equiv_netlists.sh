#!/usr/bin/env bash
# ============================================================================
# equiv_netlists.sh : one netlist against another, register by register
# ============================================================================
# Usage: tools/equiv_netlists.sh DESIGN GOLDEN CANDIDATE FOLDER

set -euo pipefail

design=$1
golden=$2
candidate=$3
folder=$4

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the resolved folder with every input one level below.
mkdir -p "$folder"
folder=$(realpath "$folder")
inputs=$folder/in
rm -rf "$inputs"
mkdir -p "$inputs"
cp "$golden" "$inputs/golden.v"
cp "$candidate" "$inputs/candidate.v"

libraries=$(for lib in $LIB_FILES; do printf "'%s', " "$lib"; done)

cat > "$folder/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: [${libraries%, }]
mode: strict
registers: paired
clock: ['clk']
constants: {scan_en: 0}
threads: ${THREADS:-8}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$folder"
eqcheck --config job.yaml
