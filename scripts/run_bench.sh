#!/bin/bash
# Builds the top-level testbench with Verilator and runs each of its runs.
# usage: scripts/run_bench.sh [build folder]   (default build/bench)
# BENCH_PLUSARGS adds plusargs to every run, e.g. +inject_error.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-build/bench}
case "$build" in
  /*) ;;
  *) build="$root/$build" ;;
esac
extra=${BENCH_PLUSARGS:-}
period_ns=1.111

runs=(
  "+test=workload"
  "+test=reset_core"
  "+test=reset_reg"
  "+test=bist"
  "+test=stall"
  "+test=park"
  "+test=wait_full"
  "+test=latency,interleave"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=spread"
  "+test=no_bank"
  "+test=hot_bank"
  "+test=reset_access"
  "+test=bist_access"
)

cd "$root" || exit 1
mkdir -p "$build"

# The checker bound into rov_regs is not in the design file's bench list,
# because the sign-off also runs that list on netlists, which need not keep rov_regs.
sources=(
  rtl/lib/*.sv rtl/bank/*.sv rtl/top/*.sv
  tb/models/rov_macro_fault.sv tb/models/fakeram7_128x64.sv tb/models/fakeregfile_128x64.sv
  tb/models/ICGx1_ASAP7_75t_R.sv tb/models/INVx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv
  tb/rov_ref_model.sv tb/rov_engine.sv tb/rov_cfg_driver.sv tb/rov_tb.sv tb/rov_error_check.sv
)
if ! verilator --binary --timing -Wno-fatal -j 4 --top-module rov_tb --Mdir "$build/obj" \
    -o rov_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -m 20 "%Error" "$build/build.log"
  echo "bench build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/rov_tb" $run $extra +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(awk -v start="$start" -v stop="$(date +%s.%N)" 'BEGIN { printf "%.2f", stop - start }')
  last=$(grep -v '^- ' "$log" | tail -n 1)
  figure=$(grep '^FIGURE' "$log" | tr '\n' ' ')
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "PASS  %-24s %6.2f s  %s\n" "$name" "$seconds" "$figure"
  else
    failed=$((failed + 1))
    printf "FAIL  %-24s %6.2f s  %s\n" "$name" "$seconds" "$(grep -m 1 'MISMATCH\|RULE\|%Error' "$log")"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
