#!/usr/bin/env bash
# ============================================================================
# run.sh    Build the top-level testbench and run every test
# ============================================================================

set -u
cd "$(dirname "$0")/.."

BUILD=build/bench
JOBS=${BENCH_JOBS:-4}
TESTS="workload reset_core reset_apb reset_both framing backpressure profile noise gain_edges mbist registers roundtrip"
if [ $# -gt 0 ]; then
  TESTS="$*"
fi
mkdir -p "$BUILD/logs"

# ----------------------------------------------------------------------------
# Sources and cases
# ----------------------------------------------------------------------------

FILES="rtl/fkns_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/fkns_pkg.sv$') $(ls rtl/lib/*.sv)"
FILES="$FILES $(ls tb/macros/*.sv)"
FILES="$FILES tb/fkns_tb_apb.sv tb/fkns_tb_source.sv tb/fkns_tb_sink.sv tb/fkns_tb.sv"

missing=0
for file in $FILES tb/fkns_tb_tests.svh; do
  if [ ! -f "$file" ]; then
    echo "missing: $file"
    missing=1
  fi
done
for test in $TESTS; do
  if [ ! -f "tests/cases/${test}_cfg.hex" ]; then
    echo "missing: tests/cases/${test}_cfg.hex"
    missing=1
  fi
done
if [ $missing -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The same list serves other simulators through their -f option.
{
  echo "--timescale 1ns/1ps"
  echo "-Itb"
  printf '%s\n' $FILES
} > "$BUILD/files.f"

echo "building $BUILD/obj/fkns_tb"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Itb \
     --top-module fkns_tb -Mdir "$BUILD/obj" -o fkns_tb $FILES > "$BUILD/build.log" 2>&1; then
  grep -E '^%Error' "$BUILD/build.log" | head -20
  echo "0 passed, 1 failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

run_one() {
  local test=$1
  local log="$BUILD/logs/$test.log"
  local started=$SECONDS
  "$BUILD/obj/fkns_tb" "+test=$test" +period_ns=0.941 +verilator+quiet > "$log" 2>&1
  local status=$?
  local last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    echo "PASS $test ($((SECONDS - started)) s)"
  else
    echo "FAIL $test ($((SECONDS - started)) s): $(grep -m 1 'ERROR\|%Error' "$log")"
  fi
}
export -f run_one
export BUILD

started=$SECONDS
printf '%s\n' $TESTS | xargs -P "$JOBS" -I{} bash -c 'run_one {}' | tee "$BUILD/summary.log"
passed=$(grep -c '^PASS' "$BUILD/summary.log")
failed=$(grep -c '^FAIL' "$BUILD/summary.log")
echo "wall time $((SECONDS - started)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
