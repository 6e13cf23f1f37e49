#!/usr/bin/env bash
set -uo pipefail

# Steps run in order. A lone "//" starts another lane, and lanes run side by
# side, so a lane must not need a step of another.
mkdir -p build/ci
lanes=()
lane=""
for step in "$@"; do
  if [ "$step" = "//" ]; then
    lanes+=("$lane")
    lane=""
  else
    lane="$lane $step"
  fi
done
lanes+=("$lane")

run_lane() {
  local number=$1
  shift
  for step in "$@"; do
    local start
    start=$(date +%s)
    if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
      echo "pass $step ($(( $(date +%s) - start )) s)"
    else
      echo "FAIL $step ($(( $(date +%s) - start )) s)"
      tail -n 40 "build/ci/$step.log" > "build/ci/$step.tail"
    fi
  done > "build/ci/lane$number.txt"
}

pids=()
for number in "${!lanes[@]}"; do
  # shellcheck disable=SC2086
  run_lane "$number" ${lanes[$number]} &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

passed=0
failed=0
failures=""
for number in "${!lanes[@]}"; do
  while read -r status step rest; do
    if [ "$status" = pass ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures="$failures $step"
      cat "build/ci/$step.tail"
    fi
    echo "$status $step $rest"
  done < "build/ci/lane$number.txt"
done

# a lane that stopped short leaves steps without a line
expected=$(( $# - ${#lanes[@]} + 1 ))
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "ci: $((passed + failed)) results for $expected steps"
  failed=$((failed + 1))
fi

[ -n "$failures" ] && echo "failed:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
