#!/usr/bin/env bash
# Builds a full-layer revision's routed block (b0, c0 or d0) from committed files and runs the project's own checks on
# it, then every check of the sign-off command on it. Each step runs even when an earlier one failed, and the last
# lines give the count and the sign-off verdict.
set -uo pipefail
cd "$(dirname "$0")/.."

REVISION="${1:?revision b0, c0 or d0}"
THREADS="${THREADS:-8}"
REVISION_BUILD="${REVISION_BUILD:-build/$REVISION}"
read -r -a signoff_args <<< "${SIGNOFF_ARGS:-}"
OUT=build/signoff_${REVISION}_steps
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

upper=${REVISION^^}
settings=("${upper}_BUILD=$REVISION_BUILD" THREADS="$THREADS")

# LAYOUT AND VIEWS
step layout make final-$REVISION "${settings[@]}"
step views make views-$REVISION "${settings[@]}"
step abstract make abstract-check-$REVISION "${settings[@]}"

# OWN CHECKS ON THE ROUTED LAYOUT
step final-checks make final-checks-$REVISION "${settings[@]}"
step equivalence make equiv-final-$REVISION "${settings[@]}"
step four-state make xcheck-$REVISION "${settings[@]}"

# SIGN-OFF
# The verdict line is the run's last; only SIGNOFF PASS signs the revision off.
step signoff signoff run "signoff/pxe_encoder_$REVISION.toml" -D build="$REVISION_BUILD" "${signoff_args[@]}"
verdict=$(grep -E '^SIGNOFF ' "$OUT/signoff.log" | tail -1)

echo "signoff-$REVISION: ${failures[*]:-no step} failed"
echo "${verdict:-no sign-off verdict}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
