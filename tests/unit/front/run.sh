#!/bin/sh
# Unit benches of the front end: SRAM wrapper and clock gate, mapper lane, and the slice front end
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=${BUILD_DIR:-build/front/unit}
rtl=${RTL_DIR:-rtl}
packages=${PACKAGE_DIR:-$rtl}
python=${PYTHON_EXE:-python3}
mkdir -p "$build"

for package in ldpc_code_pkg.sv ldpc_schedule_pkg.sv; do
  if [ ! -f "$packages/$package" ]; then
    echo "FAIL: $packages/$package is missing (run scripts/gen_schedule.py)"
    exit 1
  fi
done

front="$rtl/ldpc_decoder_pkg.sv $rtl/ldpc_clock_gate.sv $rtl/ldpc_reset_buffer.sv $rtl/ldpc_reset_tree.sv $rtl/ldpc_sram_256x256.sv
  $rtl/ldpc_sram_256x64.sv $rtl/ldpc_input.sv $rtl/ldpc_carry_save.sv $rtl/ldpc_mapper_lane.sv $rtl/ldpc_mapper.sv
  $rtl/ldpc_write_buffer.sv $rtl/ldpc_config.sv $rtl/ldpc_output.sv $rtl/ldpc_slice.sv
  $rtl/sim/fakeram7_256x256.sv $rtl/sim/fakeram_256x64.sv"

build_bench() {
  name=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -Mdir "$build/$name" \
    --top-module "$name" -o "$name" "$@" > "$build/$name.build.log" 2>&1 || {
    echo "FAIL: $name does not build, see $build/$name.build.log"
    exit 1
  }
}

run_bench() {
  log=$1
  shift
  "$@" > "$log" 2>&1 || true
  if tail -n 5 "$log" | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    echo "pass: $(grep '^BENCH PASS' "$log")"
  else
    echo "FAIL: see $log"
    grep "BENCH FAIL\|%Error" "$log" | head -n 5
    status=1
  fi
}

status=0

build_bench sram_tb tests/unit/front/sram_tb.sv $rtl/ldpc_sram_256x64.sv $rtl/sim/fakeram_256x64.sv $rtl/ldpc_clock_gate.sv
run_bench "$build/sram_tb.log" "$build/sram_tb/sram_tb"

build_bench mapper_lane_tb tests/unit/front/mapper_lane_tb.sv $rtl/ldpc_carry_save.sv $rtl/ldpc_mapper_lane.sv
run_bench "$build/mapper_lane_tb.log" "$build/mapper_lane_tb/mapper_lane_tb"

"$python" tests/unit/front/make_front_cases.py --out "$build/cases" > "$build/cases.log"
build_bench front_tb "$packages/ldpc_code_pkg.sv" "$packages/ldpc_schedule_pkg.sv" $front \
  tests/unit/front/decoder_model.sv tests/unit/front/estimator_model.sv tests/unit/front/front_tb.sv
for case in stream reset; do
  for seed in 1 2; do
    run_bench "$build/front_$case.$seed.log" "$build/front_tb/front_tb" +seed=$seed \
      +beats="$build/cases/$case.beats" +columns="$build/cases/$case.columns" \
      +replies="$build/cases/$case.replies" +sets="$build/cases/$case.sets"
  done
done

exit $status
