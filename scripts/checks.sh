#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# checks.sh   Checks of every landing
# ------------------------------------------------------------------------------

# Runs from a fresh clone with an empty HOME. Each step's log is kept in
# build/ci, and the last line counts the steps that passed and failed.

set -u
cd "$(dirname "$0")/.."
export THREADS=${THREADS:-4}
SIGNOFF_CORES=${SIGNOFF_CORES:-$THREADS}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PYTHONDONTWRITEBYTECODE=1
LOGS=build/ci
mkdir -p "$LOGS"

passed=0
failed=0

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - started)) s), last lines of $LOGS/$name.log:"
    tail -n 15 "$LOGS/$name.log" | sed 's/^/      /'
  fi
}


# ==============================================================================
# Function
# ==============================================================================

step signoff-top-bench  signoff run signoff/fkns.toml      --only lock,design,bench,coverage,mutants -j "$SIGNOFF_CORES" --out build/ci/signoff/fkns
step signoff-part-bench signoff run signoff/fkns_part.toml --only lock,design,bench,coverage,mutants -j "$SIGNOFF_CORES" --out build/ci/signoff/fkns_part
step model-tests        python3 -m pytest -q model
step xcheck             make xcheck
step xcheck-no-reset    make xcheck-no-reset
step script-cases       make script-cases

# ==============================================================================
# Unit tests
# ==============================================================================

step unit-engine    bash tests/unit/part_fft/run.sh
step unit-gain      bash tests/unit/part_gain/run.sh
step unit-partition make -C tests/unit/part test
step unit-top       bash tests/unit/top/run.sh

# 64 stays a legal tile edge
step unit-engine-64    bash tests/unit/part_fft/run.sh 64
step unit-gain-64      env TILE_EDGE=64 bash tests/unit/part_gain/run.sh
step unit-partition-64 make -C tests/unit/part test TILE_EDGE=64
step unit-top-64       env FKNS_TILE_EDGE=64 bash tests/unit/top/run.sh

# ==============================================================================
# Partition layout through placement, and its equivalence with the RTL
# ==============================================================================

step partition-place     make place
step partition-prove     make prove
step partition-floorplan make check-floorplan
step scan-place          make scan-place
step scan-broken         make scan-broken
step scan-early          make scan-early

# ==============================================================================
# Early sign-off of both levels
# ==============================================================================

step top-synth   make views build/fkns/synth.v
step part-early  signoff run signoff/fkns_part.toml --early build/fkns_part/place.def -j "$SIGNOFF_CORES" --out build/ci/signoff/fkns_part.early
step top-early   signoff run signoff/fkns.toml      --early build/fkns/synth.v        -j "$SIGNOFF_CORES" --out build/ci/signoff/fkns.early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
