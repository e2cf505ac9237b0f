#!/usr/bin/env bash
# Builds B0's routed block from committed files and runs the project's own checks on it, then every check of the
# sign-off command on B0. Each step runs even when an earlier one failed, and the last lines give the count and
# the sign-off verdict.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
B0_BUILD="${B0_BUILD:-build/b0}"
read -r -a signoff_args <<< "${SIGNOFF_ARGS:-}"
OUT=build/signoff_b0_steps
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

settings=(B0_BUILD="$B0_BUILD" THREADS="$THREADS")

# LAYOUT AND VIEWS
step layout make final-b0 "${settings[@]}"
step views make views-b0 "${settings[@]}"
step abstract make abstract-check-b0 "${settings[@]}"

# OWN CHECKS ON THE ROUTED LAYOUT
step final-checks make final-checks-b0 "${settings[@]}"
step equivalence make equiv-final-b0 "${settings[@]}"
step four-state make xcheck-b0 "${settings[@]}"

# SIGN-OFF
# The verdict line is the run's last; only SIGNOFF PASS signs B0 off.
step signoff signoff run signoff/pxe_encoder_b0.toml -D build="$B0_BUILD" "${signoff_args[@]}"
verdict=$(grep -E '^SIGNOFF ' "$OUT/signoff.log" | tail -1)

echo "signoff-b0: ${failures[*]:-no step} failed"
echo "${verdict:-no sign-off verdict}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
