#!/usr/bin/env bash
# Steps of the continuous integration run; each must pass
set -u
cd "$(dirname "$0")/.."
THREADS="${THREADS:-4}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

step "model self-test" python3 -m pytest -q tests/test_model.py
step "own power check: pass, and fail on a miss, a figure over its pending row and bad runs" \
  python3 -m pytest -q tests/test_power_targets.py
step "function sign-off (lock, design, bench, coverage, mutants)" \
  signoff run signoff/icu.toml --only lock,design,bench,coverage,mutants -j "$THREADS" --out build/signoff/ci-function
step "flow through global placement" make place THREADS="$THREADS"
step "equivalence of the placed netlist" make equiv-place THREADS="$THREADS"
step "early sign-off of the placed design" \
  signoff run signoff/icu.toml --early build/icu/place/icu.def -j "$THREADS" --out build/signoff/ci-early
step "floorplan, scan targets and pin order" make place-check
step "patched sources of the ECO revisions" make eco-sources
step "ECO runs at 3 and 5 lanes" make eco-bench THREADS="$THREADS"
step "corner order of the hand-off timing views: fail on a slow view given as fast" make lib-corners-test
step "ECO compare-point lists: repeat at one thread, fail on bad inputs" make eco-diff-check THREADS="$THREADS"
step "eco_a: lock, design and bench" \
  signoff run signoff/icu_eco_a.toml --only lock,design,bench -j "$THREADS" --out build/signoff/ci-eco-a
step "eco_ab: lock, design and bench" \
  signoff run signoff/icu_eco_ab.toml --only lock,design,bench -j "$THREADS" --out build/signoff/ci-eco-ab

if ((failed)); then
  printf 'failed: %s\n' "${failures[@]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
