#!/usr/bin/env bash
# Runs every check of a landing in turn and closes with one count of passed and failed steps.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-4}"
OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $OUT/$name.log:"
    tail -25 "$OUT/$name.log"
  fi
}

# FUNCTION
# Lock, design, bench and mutants of each revision, from the sources alone. The five runs go side by side in the
# background while the steps below run. The goals wait for the whole run, since the outline's goal needs a layout.
started() {
  local name=$1
  shift
  echo "=== $name (in the background): $*"
  (
    start=$SECONDS
    "$@" > "$OUT/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "$OUT/$name.status"
  ) &
}

finished() {
  local name=$1 status seconds
  read -r status seconds < "$OUT/$name.status" || { status=1; seconds=0; }
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($seconds s), last lines of $OUT/$name.log:"
    tail -25 "$OUT/$name.log"
  fi
}

functions=(function function-a1 function-b0 function-c0 function-d0)
for name in "${functions[@]}"; do
  rm -f "$OUT/$name.status"
done
started function signoff run signoff/pxe_encoder.toml --only lock,design,bench,mutants --out "$OUT/function"
started function-a1 signoff run signoff/pxe_encoder_a1.toml --only lock,design,bench,mutants --out "$OUT/function_a1"
started function-b0 signoff run signoff/pxe_encoder_b0.toml --only lock,design,bench,mutants --out "$OUT/function_b0"
started function-c0 signoff run signoff/pxe_encoder_c0.toml --only lock,design,bench,mutants --out "$OUT/function_c0"
started function-d0 signoff run signoff/pxe_encoder_d0.toml --only lock,design,bench,mutants --out "$OUT/function_d0"

# MODEL
step model python3 model/test_model.py

# FLOW THROUGH PLACEMENT
# Synthesis, floorplan, placement, scan stitching, placed timing and the floorplan and scan check
step flow make check THREADS="$THREADS"
step equivalence make equiv THREADS="$THREADS"
step scan-shift make scan-sim THREADS="$THREADS"
step four-state make xcheck THREADS="$THREADS"
step early signoff run signoff/pxe_encoder.toml --early build/flow/pnr/8_stitch.def --out "$OUT/early"

# NETLISTS AND RESETS
# Every revision must synthesize to the netlist of its signed-off layout, byte for byte, and no register may sample
# one that another domain's reset clears out of step with its clock
step netlists make netlist-check THREADS="$THREADS"
step reset-check make reset-check reset-check-a1 reset-check-b0 reset-check-c0 reset-check-d0 THREADS="$THREADS"

# FUNCTION RESULTS
wait
for name in "${functions[@]}"; do
  finished "$name"
done

echo "ci: ${failures[*]:-no step} failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
