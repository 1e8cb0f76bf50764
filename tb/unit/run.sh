#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run every unit testbench case
# ============================================================================
# Usage: tb/unit/run.sh [OUT_DIR]   (default build/unit)
# A case named *wrong or bad_expect, or run with +wrong_expectation, must
# fail. The last line counts the runs that met and missed their verdict.
set -u
cd "$(dirname "$0")/../.."
out=${1:-build/unit}
threads=${UNIT_THREADS:-4}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"

# Design sources, SRAM models and the kit's clock gate model
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
cells="-v $flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
checkers=${UNIT_CHECKERS:-$(echo tb/check/*.sv)}

build() {
  local top=$1
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -j "$threads" --build-jobs "$threads" --top-module "$top" --Mdir "$out/$top" -o "$top" \
    tb/models/*.v $cells $rtl $checkers "tb/unit/$top.sv" > "$out/$top.build.log" 2>&1
}

met=0
missed=0
run() {
  local verdict=$1 top=$2 name=$3
  shift 3
  local log="$out/$top.$name.log"
  local status=fail
  if [ -x "$out/$top/$top" ] && "$out/$top/$top" "$@" > "$log" 2>&1; then
    status=pass
  fi
  # A unit checker that failed ends its log with BENCH FAIL
  grep -q '^BENCH FAIL' "$log" && status=fail
  if [ "$status" = "$verdict" ]; then
    met=$((met + 1))
    echo "$top $name: $status as it must"
  else
    missed=$((missed + 1))
    echo "$top $name: $status, must $verdict (see $log)"
  fi
}

for top in regs_tb ingress_db_tb lane_decoder_tb lane_encoder_tb lane_tb splicer_tb; do
  build "$top" || echo "$top: build failed (see $out/$top.build.log)"
done

# Register block at the specified clocks, and with a slower and a faster bus
run pass regs_tb default
run pass regs_tb ahb_slow +ahb_half_ps=1700
run pass regs_tb ahb_fast +ahb_half_ps=600

run pass ingress_db_tb default
run fail ingress_db_tb wrong_expectation +wrong_expectation

run pass lane_decoder_tb default +cases=tests/cases/unit_lane

for case in tests/cases/unit_lane_encoder/*/; do
  name=$(basename "$case")
  verdict=pass
  [ "$name" = bad_expect ] && verdict=fail
  run $verdict lane_encoder_tb "$name" +case="$case"
done

for case in tests/cases/unit_lane/lane_tb/*/; do
  run pass lane_tb "$(basename "$case")" +case="$case"
done

for case in tests/cases/unit_splicer/*/; do
  name=$(basename "$case")
  verdict=pass
  [ "$name" = marked_wrong ] && verdict=fail
  run $verdict splicer_tb "$name" +case="$case"
done

echo "$met runs met their verdict, $missed missed it"
[ "$missed" -eq 0 ]
