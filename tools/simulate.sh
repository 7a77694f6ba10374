#!/bin/bash
# Testbench run with poppy

set -uo pipefail

netlist=0
if [ "${1:-}" = --netlist ]; then
    netlist=1
    shift
fi
if [ $# -ne 4 ]; then
    echo "simulate: FAIL, usage: $0 [--netlist] TOP FILE_LIST LOG WORD"
    exit 2
fi
top=$1
list=$2
log=$3
word=$4

: "${SIM_TOOL:=poppy}"
: "${THREADS:=4}"
: "${SIM_TIMEOUT_S:=600}"
: "${SIM_SEED:=1}"

verdict() {
    echo "$top: $1"
    exit "$2"
}

# Check the inputs
command -v "$SIM_TOOL" > /dev/null || verdict "FAIL, no simulator $SIM_TOOL" 2
[ -s "$list" ] || verdict "FAIL, no file list $list" 2
while read -r source; do
    [ -z "$source" ] || [ -f "$source" ] || verdict "FAIL, missing source $source" 2
done < "$list"

# Run the testbench
# Netlists run with their cells' specify blocks off, as zero-delay models.
options=(sim --threads "$THREADS" --timescale 1ns/1ps --seed "$SIM_SEED" --top "$top" -f "$list")
if [ "$netlist" = 1 ]; then
    options+=(-nospecify)
fi
echo "simulate: $SIM_TOOL ${options[*]}"
start=$SECONDS
timeout --kill-after=10 "$SIM_TIMEOUT_S" "$SIM_TOOL" "${options[@]}" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
took=$((SECONDS - start))

# Judge the run
# The testbench ends with "WORD PASS" or "WORD FAIL". Only a pass line with
# exit 0 passes, and only a fail line counts as the testbench's own fail.
if grep -q "^$word FAIL" "$log"; then
    verdict "FAIL after $took s (the testbench's verdict)" 1
fi
if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    verdict "FAIL, no verdict within $SIM_TIMEOUT_S s" 2
fi
if ! grep -q "^$word PASS" "$log"; then
    verdict "FAIL, the run ended with exit $status and no verdict" 2
fi
if [ "$status" -ne 0 ]; then
    verdict "FAIL, exit $status beside a pass verdict" 2
fi
verdict "PASS in $took s" 0
