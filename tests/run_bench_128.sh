#!/bin/bash
# Workload and short-reset runs at LANES = 128, built from a copy of the top whose default is changed
set -euo pipefail
cd "$(dirname "$0")/.."

folder=${BENCH_FOLDER:-build/bench}/lanes128
mkdir -p "$folder"

sed -E 's/(parameter[^;=]*LANES[[:space:]]*=[[:space:]]*)64/\1128/' rtl/ldpc_slice.sv > "$folder/ldpc_slice.sv"
if ! grep -q -E 'LANES[[:space:]]*=[[:space:]]*128' "$folder/ldpc_slice.sv"; then
  echo "no LANES default of 64 found in rtl/ldpc_slice.sv"
  exit 1
fi

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SLICE_FILES=$(echo " $files " | sed "s# rtl/ldpc_slice.sv # $folder/ldpc_slice.sv #")
export SLICE_FILES
export BENCH_FOLDER=$folder
export ONLY="workload short_reset"
exec bash tests/run_bench.sh
