#!/bin/bash
# Builds the top-level testbench with Verilator, with the SRAM enable check bound in, and runs each run of design.json's bench
set -euo pipefail
cd "$(dirname "$0")/.."

folder=${BENCH_FOLDER:-build/bench}
mkdir -p "$folder"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench_top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

# Sign-off's bench may not reach inside the design, so the bound check is added here only
checks="tb/ldpc_sram_enable_check.sv"

# Macro models sit outside the design's file list
models=""
for model in rtl/sim/*.sv; do
  case " $files " in
    *" $model "*) ;;
    *) models="$models $model" ;;
  esac
done

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -Irtl \
  --top-module "$bench_top" --Mdir "$folder/obj" -o bench \
  $models ${SLICE_FILES:-$files} $bench_files $checks > "$folder/build.log" 2>&1 \
  || { grep -m 5 '%Error' "$folder/build.log"; echo "bench build failed, see $folder/build.log"; exit 1; }

passed=0
failed=0
for plusargs in "${runs[@]}"; do
  if [ -n "${ONLY:-}" ]; then
    chosen=0
    for only in $ONLY; do
      if [[ "$plusargs" == *"$only"* ]]; then
        chosen=1
      fi
    done
    if [ "$chosen" -eq 0 ]; then
      continue
    fi
  fi
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$folder/run.$name.log"
  start=$(date +%s%N)
  "$folder/obj/bench" +verilator+seed+1 $plusargs +period_ns="$period" > "$log" 2>&1 || true
  milliseconds=$((($(date +%s%N) - start) / 1000000))
  verdict=$(grep -v -E '^- |^FIGURE ' "$log" | grep -v '^\s*$' | tail -n 1)
  grep '^FIGURE ' "$log" || true
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    passed=$((passed + 1))
    printf '%-24s %6d ms  BENCH PASS\n' "$name" "$milliseconds"
  else
    failed=$((failed + 1))
    printf '%-24s %6d ms  %s\n' "$name" "$milliseconds" "$(grep -m 1 -E 'BENCH FAIL|%Error' "$log" || echo "$verdict")"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
