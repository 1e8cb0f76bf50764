#!/usr/bin/env bash
# ============================================================================
# checker_faults.sh : unit checkers against hand-made RTL faults
# ============================================================================
# Usage: scripts/checker_faults.sh [OUT_DIR] [PATCH ...]
#   OUT_DIR defaults to build/checker_faults, the patches to every file of
#   tests/cases/checker_faults/*.patch.
#
# A patch changes a copy of rtl/ and names in its header the bench to run
# and the failure that it must give:
#   # bench: top +test=light
#   # bench: unit ingress_db_tb +cases=tests/cases/unit_ingress
#   # expect: CHECK FAILED packet_list entry
# The case passes only when the patched run prints the expected line and
# fails (a top run must end with BENCH FAIL, a unit run must exit non-zero
# or print BENCH FAIL).
set -u
cd "$(dirname "$0")/.."
out=${1:-build/checker_faults}
shift || true
threads=${CHECKER_THREADS:-4}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"

patches=("$@")
if [ ${#patches[@]} -eq 0 ]; then
  patches=(tests/cases/checker_faults/*.patch)
fi

read -r -a rtl_files <<< "$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")"
read -r -a bench_files <<< "$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")"
# CHECKER_FILES narrows the checkers to those named, for work on one of them
read -r -a checker_files <<< "${CHECKER_FILES:-$(echo tb/check/*.sv)}"
cells="$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

met=0
missed=0
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  work="$out/$name"
  rm -rf "$work"
  mkdir -p "$work"
  bench=$(sed -n 's/^# bench: *//p' "$patch" | head -1)
  expect=$(sed -n 's/^# expect: *//p' "$patch" | head -1)
  read -r -a words <<< "$bench"
  kind=${words[0]:-}
  if [ -z "$expect" ] || { [ "$kind" != top ] && [ "$kind" != unit ]; }; then
    echo "$name: MISS, the patch header names no bench or no expected line"
    missed=$((missed + 1))
    continue
  fi

  # Faulty copy of the RTL
  cp -r rtl "$work/rtl"
  if ! patch -s -p1 -d "$work" < "$patch" > "$work/patch.log" 2>&1; then
    echo "$name: MISS, the patch does not apply (see $work/patch.log)"
    missed=$((missed + 1))
    continue
  fi
  copied=()
  for file in "${rtl_files[@]}"; do copied+=("$work/$file"); done

  # Bench build
  if [ "$kind" = top ]; then
    top=cobalt_wme_tb
    sources=("${bench_files[@]}")
    for file in "${checker_files[@]}"; do
      [[ " ${bench_files[*]} " == *" $file "* ]] || sources+=("$file")
    done
    args=("${words[@]:1}" +period_ns=1)
  else
    top=${words[1]}
    sources=("${checker_files[@]}" "tb/unit/$top.sv")
    args=("${words[@]:2}")
  fi
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -j "$threads" --build-jobs "$threads" \
       --top-module "$top" --Mdir "$work/obj" -o "$top" -I"$work/rtl" -Itb \
       tb/models/*.v -v "$cells" "${copied[@]}" "${sources[@]}" > "$work/build.log" 2>&1; then
    echo "$name: MISS, the bench does not build (see $work/build.log)"
    missed=$((missed + 1))
    continue
  fi

  # Faulty run
  log="$work/run.log"
  timeout 600 "$work/obj/$top" "${args[@]}" > "$log" 2>&1
  status=$?
  seen=no
  grep -qF "$expect" "$log" && seen=yes
  failed=no
  if [ "$kind" = top ]; then
    [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH FAIL" ] && failed=yes
  else
    { [ "$status" -ne 0 ] || grep -q '^BENCH FAIL' "$log"; } && failed=yes
  fi
  if [ $seen = yes ] && [ $failed = yes ]; then
    met=$((met + 1))
    echo "$name: fails as it must: $(grep -F "$expect" "$log" | head -1)"
  else
    missed=$((missed + 1))
    echo "$name: MISS, expected line seen: $seen, run failed: $failed (see $log)"
  fi
done

echo "$met faults caught by their checker, $missed missed"
[ "$missed" -eq 0 ] && [ "$met" -gt 0 ]
