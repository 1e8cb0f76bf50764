#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
# The sign-off of the sources and the model's self-test run beside the
# synthesis and layout chain. The bad-input cases wait for the placed
# netlist and run beside its checks. Every step runs even when an earlier
# one failed, so that one landing shows all misses. The last line counts
# them.
set -u
cd "$(dirname "$0")/.."
export HOME="${HOME:-/tmp}"
mkdir -p build/ci
log_dir=build/ci
status_dir=$log_dir/status
rm -rf "$status_dir"
mkdir -p "$status_dir"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" > "$status_dir/$name"
  else
    echo "fail $((SECONDS - start))" > "$status_dir/$name"
  fi
}

# Sources only
sources() {
  step signoff_function signoff run signoff/cobalt_wme.toml --only lock,design,bench,coverage,mutants
  step model_selftest python3 -m model.selftest
  step bench_checkers make bench-checkers
  step mutant_equiv make mutant-equiv
}

# Synthesis and layout through global placement, then the netlist's checks
layout() {
  step flow make ci-flow

  # The placed stage has no clock tree, so the clock report's case reaches
  # its fault only with ideal clocks allowed
  step check_cases make check-cases CHECK_NETLIST=build/place/place.v CHECK_DEF=build/place/place.def \
    REQUIRE_TREE=0 SIM_THREADS=4 &

  step equivalence make equiv
  step signoff_early make early
  wait
}

sources &
layout &
wait

passed=0
failed=0
for name in signoff_function model_selftest check_cases bench_checkers mutant_equiv flow equivalence signoff_early; do
  read -r verdict seconds < "$status_dir/$name" || verdict=fail
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
    echo "--- $name passed in ${seconds} s"
  else
    failed=$((failed + 1))
    echo "--- $name FAILED in ${seconds:-0} s, last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
