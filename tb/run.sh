#!/usr/bin/env bash
# ============================================================================
# run.sh    Build and run the top-level or partition testbench
# ============================================================================

set -u
cd "$(dirname "$0")/.."

JOBS=${BENCH_JOBS:-4}

# One line of plusargs per run. With --part the partition's own testbench
# runs instead of the top-level one.
if [ "${1:-}" = "--part" ]; then
  shift
  BUILD=${BENCH_BUILD:-build/bench_part}
  TOP=fkns_part_tb
  RUNS="+test=refusals
+test=refusals +stuck_macro=u_buffers.g_macro[1],u_noise.g_macro[0]:21 +stuck_bit=90"
else
  BUILD=${BENCH_BUILD:-build/bench}
  TOP=fkns_tb
  RUNS="+test=workload
+test=reset_core
+test=reset_apb
+test=reset_both
+test=framing
+test=backpressure
+test=profile
+test=noise
+test=gain_edges
+test=mbist
+test=registers +stuck_macro=u_subsea:180,u_highway:37,u_part0.u_buffers.g_macro[2],u_part1.u_noise.g_macro[0] +stuck_bit=100
+test=roundtrip"
fi
if [ $# -gt 0 ]; then
  RUNS=$(printf '%s\n' "$RUNS" | grep -E "^\+test=($(echo "$*" | tr ' ' '|'))( |$)")
fi
mkdir -p "$BUILD/logs"

# ----------------------------------------------------------------------------
# Sources and cases
# ----------------------------------------------------------------------------

FILES="rtl/fkns_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/fkns_pkg.sv$') $(ls rtl/lib/*.sv)"
FILES="$FILES $(ls tb/macros/*.sv)"
if [ "$TOP" = fkns_tb ]; then
  FILES="$FILES tb/fkns_tb_apb.sv tb/fkns_tb_source.sv tb/fkns_tb_sink.sv tb/fkns_tb.sv"
  INCLUDES="tb/fkns_tb_tests.svh"
  CASES=$(printf '%s\n' "$RUNS" | sed 's/^+test=\([^ ]*\).*/tests\/cases\/\1_cfg.hex/')
else
  FILES="$FILES tb/fkns_part_tb.sv"
  INCLUDES=""
  CASES=""
fi

missing=0
for file in $FILES $INCLUDES $CASES; do
  if [ ! -f "$file" ]; then
    echo "missing: $file"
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

echo "building $BUILD/obj/$TOP"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Itb \
     --top-module "$TOP" -Mdir "$BUILD/obj" -o "$TOP" $FILES > "$BUILD/build.log" 2>&1; then
  grep -E '^%Error' "$BUILD/build.log" | head -20
  echo "0 passed, 1 failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

run_one() {
  local plusargs=$1
  local test=${plusargs%% *}
  test=${test#+test=}
  case "$plusargs" in
    *+stuck_macro=*) test="${test}_fault" ;;
  esac
  local log="$BUILD/logs/$test.log"
  local started=$SECONDS
  local args
  read -ra args <<< "$plusargs"
  "$BUILD/obj/$TOP" "${args[@]}" +period_ns=0.941 +verilator+quiet > "$log" 2>&1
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
export BUILD TOP

started=$SECONDS
printf '%s\n' "$RUNS" | xargs -d '\n' -P "$JOBS" -I{} bash -c 'run_one "$1"' _ {} | tee "$BUILD/summary.log"
passed=$(grep -c '^PASS' "$BUILD/summary.log")
failed=$(grep -c '^FAIL' "$BUILD/summary.log")
echo "wall time $((SECONDS - started)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
