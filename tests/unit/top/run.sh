#!/usr/bin/env bash
# ============================================================================
# run.sh    Build and run the top's unit tests
# ============================================================================

# Usage: tests/unit/top/run.sh [lint|ingress|egress|apb_regs|mbist|top ...]
# Each test is built from its own file list (NAME.f, paths from the
# repository root) with the testbench NAME_tb on top.

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/top
build=${BUILD_DIR:-$root/build/top}
threads=${THREADS:-4}
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(lint ingress egress apb_regs mbist top)
fi

cd "$root"
mkdir -p "$build"
passed=0
failed=0

# ==============================================================================
# Vectors
# ==============================================================================

python3 "$here/gen_ingress.py" "$build/ingress"
python3 "$here/gen_top.py" "$build/top"

# ==============================================================================
# Tests
# ==============================================================================

for name in "${tests[@]}"; do
  log=$build/$name.log
  if [ "$name" = lint ]; then
    grep -v "_tb.sv" "$here/top.f" > "$build/lint.f"
    if verilator --lint-only -Wall "$here/lint.vlt" -f "$build/lint.f" --top-module fkns \
         > "$log" 2>&1 \
       && verilator --lint-only -Wall "$here/lint.vlt" rtl/fkns_pkg.sv rtl/fkns_march.sv \
         rtl/part_mbist.sv --top-module part_mbist >> "$log" 2>&1; then
      echo "lint: PASS"
      passed=$((passed + 1))
    else
      echo "lint: FAIL (see $log)"
      failed=$((failed + 1))
    fi
    continue
  fi

  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
         -I"$here" --top-module "${name}_tb" -Mdir "$build/obj_$name" \
         -f "$here/$name.f" > "$log" 2>&1; then
    echo "$name: FAIL to build (see $log)"
    failed=$((failed + 1))
    continue
  fi
  "$build/obj_$name/V${name}_tb" +vectors="$build/${name%%_*}" >> "$log" 2>&1 || true
  if grep -q "^TEST PASS" "$log" && ! grep -q "^ERROR" "$log"; then
    echo "$name: PASS ($(grep -v '^-' "$log" | grep -v '^TEST' | tail -n 1))"
    passed=$((passed + 1))
  else
    echo "$name: FAIL (see $log)"
    grep -m 5 "ERROR\|FAIL" "$log" || true
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
