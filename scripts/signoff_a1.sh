#!/usr/bin/env bash
# Builds A0 to its final database and GDS, makes A1 from it by the metal-only ECO, runs the respin's own checks
# and then every check of the sign-off command on A1. Each step runs even when an earlier one failed, and the last
# lines give the count and the sign-off verdict.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
BUILD="${BUILD:-build/flow}"
A1_BUILD="${A1_BUILD:-build/a1}"
read -r -a signoff_args <<< "${SIGNOFF_ARGS:-}"
OUT=build/signoff_a1_steps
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

settings=(BUILD="$BUILD" A1_BUILD="$A1_BUILD" THREADS="$THREADS")

# A0 AND THE ECO
step a0-layout make final "${settings[@]}"
step eco make eco "${settings[@]}"
step a1-gds make final-a1 "${settings[@]}"
step a1-synthesis make synth-a1 "${settings[@]}"
step a1-views make views-a1 "${settings[@]}"

# OWN CHECKS OF THE RESPIN
step eco-count make eco-count "${settings[@]}"
step xor make xor "${settings[@]}"
step equivalence make equiv-final-a1 "${settings[@]}"

# SIGN-OFF
# The verdict line is the run's last; only SIGNOFF PASS signs A1 off.
step signoff signoff run signoff/pxe_encoder_a1.toml -D build="$A1_BUILD" -D a0="$BUILD" "${signoff_args[@]}"
verdict=$(grep -E '^SIGNOFF ' "$OUT/signoff.log" | tail -1)

echo "signoff-a1: ${failures[*]:-no step} failed"
echo "${verdict:-no sign-off verdict}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
