#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh   Landing checks of vwc in parallel lanes
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.verdict

# Steps
# Each step runs even when an earlier one failed, so that one landing shows
# every failure; a step whose inputs are missing fails in its turn.
first=(
  "model:make model"
  "own-check-tests:make test-own"
  "bench:make bench"
)

# The bench runs alone because sign-off times it. The layout lane then
# takes eight threads and the function lane six, which keeps both on the
# cores of the machine and ends the function lane well before the layout's.
function_lane=(
  "coverage:make coverage JOBS=6"
  "mutants:make mutants JOBS=6"
)
layout_lane=(
  "synthesis:make synth"
  "equivalence-synth:make equiv-synth"
  "layout:make finish"
)

# The routed checks take longest, so the shorter checks on the placed and
# routed layout run beside them once the layout is built.
routed_lane=(
  "routed-checks:make flow-check"
)
placed_lane=(
  "floorplan-rules:make check-floorplan"
  "early-signoff:make early JOBS=4"
  "equivalence-final:make equiv-final"
)

run_steps() {
  for step in "$@"; do
    local name="${step%%:*}"
    local command="${step#*:}"
    local start verdict
    start=$(date +%s)
    if $command > "build/ci/$name.log" 2>&1; then
      verdict=PASS
    else
      verdict=FAIL
    fi
    printf '%-18s %s  %4d s  %s\n' "$name" "$verdict" "$(( $(date +%s) - start ))" "$command" \
      | tee "build/ci/$name.verdict"
  done
}

start=$(date +%s)
run_steps "${first[@]}"
run_steps "${function_lane[@]}" &
function_pid=$!
(
  run_steps "${layout_lane[@]}"
  run_steps "${routed_lane[@]}" &
  run_steps "${placed_lane[@]}" &
  wait
) &
layout_pid=$!
wait "$function_pid" "$layout_pid"

# Summary
passed=0
failed=0
failures=""
for step in "${first[@]}" "${function_lane[@]}" "${layout_lane[@]}" "${routed_lane[@]}" "${placed_lane[@]}"; do
  name="${step%%:*}"
  if grep -q " PASS " "build/ci/$name.verdict" 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "--- $name"
    tail -n 25 "build/ci/$name.log" 2>/dev/null | sed 's/^/    /'
  fi
done

[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed in $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ]
