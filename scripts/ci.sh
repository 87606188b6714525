#!/usr/bin/env bash
# Steps of the CI run; each one is run even when an earlier one failed
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  echo "=== ci step: $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ci step $name: pass"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "=== ci step $name: FAIL"
  fi
}

step bench make coverage
step runs make bench-extra
step header make header-test
step proofs make mutant-proofs
step place make place
step early make early
step floorplan make check-floorplan
step gates make gate-enables gate-enables-cases

if ((failed > 0)); then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
