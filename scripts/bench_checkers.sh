#!/usr/bin/env bash
# ============================================================================
# bench_checkers.sh : top-bench runs with the unit checkers bound
# ============================================================================
# Usage: scripts/bench_checkers.sh [OUT_DIR]   (default build/bench_checkers)
# The sign-off fails a bench that binds into the design, so its own bench
# carries no checker. This builds the same bench with every file of
# tb/check/ and runs the twelve runs of design.json and the extra runs of
# the sign-off configuration. Each must end with BENCH PASS and print no
# CHECK FAILED line.
set -u
cd "$(dirname "$0")/.."
out=${1:-build/bench_checkers}
threads=${CHECKER_THREADS:-4}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$out"
mkdir -p "$out"

read -r -a rtl_files <<< "$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")"
read -r -a bench_files <<< "$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")"
mapfile -t runs < <(python3 - <<'EOF'
import json, tomllib
print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))
with open('signoff/cobalt_wme.toml', 'rb') as f:
    config = tomllib.load(f)
for bench in config.get('extra_bench', []):
    print('\n'.join(bench['plusargs']))
EOF
)
checker_files=(tb/check/*.sv)
cells="$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

if [ ${#runs[@]} -lt 12 ] || [ ! -e "${checker_files[0]}" ]; then
  echo "FAIL no runs or no checker files found"
  exit 1
fi
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -j "$threads" --build-jobs "$threads" \
     --top-module cobalt_wme_tb --Mdir "$out/obj" -o bench -Itb -Irtl \
     tb/models/*.v -v "$cells" "${rtl_files[@]}" "${bench_files[@]}" "${checker_files[@]}" \
     > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL the bench with the checkers does not build"
  exit 1
fi

passed=0
failed=0
start=$SECONDS
for plusargs in "${runs[@]}"; do
  read -r -a args <<< "$plusargs"
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log="$out/$name.log"
  timeout 300 "$out/obj/bench" "${args[@]}" +period_ns=1 > "$log" 2>&1
  verdict=$(grep -v '^- ' "$log" | tail -1)
  checks=$(grep -c '^CHECK FAILED' "$log")
  if [ "$verdict" = "BENCH PASS" ] && [ "$checks" -eq 0 ]; then
    passed=$((passed + 1))
    echo "$name: BENCH PASS"
  else
    failed=$((failed + 1))
    echo "$name: FAIL, last line '$verdict', $checks CHECK FAILED lines (see $log)"
    grep -m 3 '^CHECK FAILED' "$log"
  fi
done
echo "$passed runs passed with the checkers, $failed failed, $((SECONDS - start)) s of runs"
[ "$failed" -eq 0 ]
