#!/usr/bin/env bash
# Builds the routed block from committed files and runs the project's own checks on it, then every check of the
# sign-off command. Each step runs even when an earlier one failed, and the last lines give the count and the
# sign-off verdict.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
BUILD="${BUILD:-build/flow}"
read -r -a signoff_args <<< "${SIGNOFF_ARGS:-}"
OUT=build/signoff_steps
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

# LAYOUT AND VIEWS
step layout make final BUILD="$BUILD" THREADS="$THREADS"
step views make views BUILD="$BUILD" THREADS="$THREADS"

# OWN CHECKS ON THE ROUTED LAYOUT
step final-checks make final-checks BUILD="$BUILD" THREADS="$THREADS"
step equivalence make equiv-final BUILD="$BUILD" THREADS="$THREADS"
step four-state make xcheck BUILD="$BUILD" THREADS="$THREADS"

# SIGN-OFF
# The verdict line is the run's last; only SIGNOFF PASS signs the block off.
step signoff signoff run signoff/pxe_encoder.toml -D build="$BUILD" "${signoff_args[@]}"
verdict=$(grep -E '^SIGNOFF ' "$OUT/signoff.log" | tail -1)

echo "signoff: ${failures[*]:-no step} failed"
echo "${verdict:-no sign-off verdict}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
