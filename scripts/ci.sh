#!/usr/bin/env bash
# =============================================================================
# ci.sh    Landing checks: model, bench, placement and constraints
# =============================================================================
set -uo pipefail

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED"
  fi
}

step "reference model"        make --no-print-directory model
step "lock, design, bench, coverage and mutants" \
    signoff run signoff/richmond_chip.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench
step "DAB feedback run"       make --no-print-directory dab-feedback
step "placement and checks"   make --no-print-directory ci-place
step "four-state reset check"  make --no-print-directory xcheck xcheck-bad
step "scan flush"              make --no-print-directory scan-flush scan-flush-bad \
    CHECK_ODB=build/flow/results/ihp-sg13g2/richmond_chip/base/3_3_place_gp.odb
step "latch-up deck"           make --no-print-directory latchup-bad

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
