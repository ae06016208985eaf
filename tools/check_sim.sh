#!/usr/bin/env bash
# ============================================================================
# check_sim.sh : simulator command lines of the project checks
# ============================================================================
# Usage: tools/check_sim.sh compile FOLDER TOP FILES...
#        tools/check_sim.sh start FOLDER TOP ARGUMENTS...
#        tools/check_sim.sh run FOLDER TOP FILES...
#        tools/check_sim.sh faults LOG
#        tools/check_sim.sh output LOG
#
# compile builds a two-state executable FOLDER/run, start runs it with the
# first seed of its random start, and run simulates in four states and
# prints the output. faults prints the first error line of the simulator in
# a run's log and fails if there is one, and output prints the log without
# the simulator's closing lines.

set -euo pipefail

case ${1:-} in
faults)
    if grep -m 1 '^%Error\|^%Fatal' "$2"; then
        exit 1
    fi
    exit 0
    ;;
output)
    grep -v '^- ' "$2" || true
    exit 0
    ;;
esac

action=$1
folder=$2
top=$3
shift 3
threads=${THREADS:-2}

mkdir -p "$folder"

case $action in
compile)
    # Flops start from random values
    poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --x-initial unique --x-assign unique -j "$threads" --build-jobs "$threads" \
        --top-module "$top" --Mdir "$folder/obj" -o run "$@" > "$folder/compile.log" 2>&1 || {
        grep -m 5 '%Error' "$folder/compile.log" || tail -n 20 "$folder/compile.log"
        exit 1
    }
    cp "$folder/obj/run" "$folder/run"
    ;;
start)
    "$folder/run" +verilator+seed+1 "$@"
    ;;
run)
    # Four-state from an unknown start: registers begin at x
    poppy sim --timescale 1ns/1ps --threads "$threads" --top "$top" "$@" 2>&1 \
        | tee "$folder/run.log"
    ;;
*)
    echo "check_sim.sh: unknown action '$action'" >&2
    exit 2
    ;;
esac
