#!/usr/bin/env bash
# ============================================================================
# equiv.sh : netlist against RTL, with scan outputs removed
# ============================================================================
# Usage: tools/equiv.sh DESIGN "RTL FILES" DATABASE STAGES FOLDER

set -euo pipefail

design=$1
rtl=$2
database=$3
stages=$4
folder=$5

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the resolved folder with every input one level below.
mkdir -p "$folder"
folder=$(realpath "$folder")
inputs=$folder/in
rm -rf "$inputs"
mkdir -p "$inputs"

# Reference from the RTL without the scan outputs, which the RTL ties low
gatesyn ref --top "$design" --threads "${THREADS:-8}" $(printf -- '--lib %s ' $LIB_FILES) \
    --remove-port scan_out --findings "$inputs/ref.findings" \
    -o "$inputs/ref.v" $rtl

# Netlist of the layout without the scan outputs
STAGE_IN=$database DROP_PORTS='scan_out*' NETLIST_OUT=$inputs/net.v \
    laypnr -no_init -no_splash -threads "${THREADS:-8}" -exit flow/common/strip_ports.tcl
cp -r "$stages" "$inputs/stages"

libraries=$(for lib in $LIB_FILES; do printf "'%s', " "$lib"; done)

# An x, undriven net or full case in the RTL lets any value of the netlist pass
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$inputs/ref.findings"; then
    golden_x=dont_care
fi

cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: [${libraries%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$folder"
eqcheck --config job.yaml
