#!/usr/bin/env bash
# Stage runner

set -euo pipefail

if [[ $# -lt 4 ]]; then
    echo "usage: flow/stage.sh NAME SCRIPT INPUT OUTPUT [MORE_INPUTS...]" >&2
    exit 2
fi
name=$1
script=$2
input=$3
output=$4
shift 4

build=$(dirname "$output")
mkdir -p "$build/logs" "$build/reports"
log=$build/logs/$name.log
hash_file=${output%.*}.hash

# Hash the stage's inputs and settings
# Only the constraints of the stage's own mode count, and the placement
# setting is part of the hash.
mode=${MODE:-func}
inputs=("$script" flow/scripts/load.tcl flow/scripts/settings.tcl flow/scripts/pins.tcl flow/scripts/regions.tcl flow/scripts/release.tcl flow/constraints/common.sdc "flow/constraints/$mode.sdc" "$input" "$@")
for file in "${inputs[@]}"; do
    if [[ ! -f $file ]]; then
        echo "$name: missing input $file" >&2
        exit 1
    fi
done
hash=$( (sha256sum "${inputs[@]}" | cut -d' ' -f1; echo "MODE=$mode"; echo "PLACE_TIMING_DRIVEN=${PLACE_TIMING_DRIVEN:-1}") | sha256sum | cut -d' ' -f1)

# Skip a stage whose inputs are unchanged
if [[ -f $output && -f $hash_file && $(cat "$hash_file") == "$hash" ]]; then
    echo "$name: inputs unchanged, keeping $output"
    exit 0
fi

# Run the stage and keep its database
echo "$name: running $script on $input"
rm -f "$output" "$hash_file"
start=$(date +%s)
status=0
STAGE_INPUT=$input STAGE_OUTPUT=$output REPORT_DIR=$build/reports MODE=${MODE:-func} \
    openroad -exit -no_init -threads "${FLOW_THREADS:-8}" "$script" > "$log" 2>&1 || status=$?
if [[ $status -ne 0 ]]; then
    tail -20 "$log" >&2
    echo "$name: failed with status $status, see $log" >&2
    exit 1
fi
if [[ ! -f $output ]]; then
    echo "$name: $script wrote no $output" >&2
    exit 1
fi
echo "$hash" > "$hash_file"
echo "$name: done in $(( $(date +%s) - start )) s, wrote $output"
