#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh   Landing checks of vwc, one step after another
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=""

# Steps
# Each step runs even when an earlier one failed, so that one landing shows
# every failure; a step whose inputs are missing fails in its turn.
steps=(
  "model:make model"
  "own-check-tests:make test-own"
  "bench:make bench"
  "coverage:make coverage"
  "mutants:make mutants"
  "synthesis:make synth"
  "equivalence-synth:make equiv-synth"
  "layout:make finish"
  "floorplan-rules:make check-floorplan"
  "early-signoff:make early"
  "routed-checks:make flow-check"
  "equivalence-final:make equiv-final"
)

for step in "${steps[@]}"; do
  name="${step%%:*}"
  command="${step#*:}"
  start=$(date +%s)
  if $command > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    failures="$failures $name"
    verdict=FAIL
  fi
  printf '%-16s %s  %4d s  %s\n' "$name" "$verdict" "$(( $(date +%s) - start ))" "$command"
  if [ "$verdict" = FAIL ]; then
    tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
  fi
done

[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
