#!/usr/bin/env bash
# ============================================================================
# run_checks.sh   Run make targets as checks and count them
# ============================================================================
# Every target runs even after a failure, so that one landing shows every
# miss; the exit status is nonzero if any failed.
#
# With --lanes, each argument is a lane of checks joined by commas. A lane
# runs its checks in order, and the lanes run side by side. Each check then
# writes a log of its own under CHECK_LOGS, printed whole when it ends.
set -uo pipefail

passed=0
failed=0
failures=()

# ----------------------------------------------------------------------------
# Lanes side by side
# ----------------------------------------------------------------------------

logs=${CHECK_LOGS:-build/ci/logs}
lock=$logs/print.lock

# Lanes print through one lock, so that a check's block is never split
say() {
  ( flock 9; cat ) 9>> "$lock"
}

run_lane() {
  local number=$1 targets target start verdict
  IFS=, read -ra targets <<< "$2"
  for target in "${targets[@]}"; do
    echo "=== start: $target" | say
    start=$(date +%s)
    if make --no-print-directory "$target" > "$logs/$target.log" 2>&1; then
      verdict=pass
    else
      verdict=FAIL
    fi
    { echo "=== check: $target"
      cat "$logs/$target.log"
      echo "=== $verdict: $target ($(( $(date +%s) - start )) s)"
    } | say
    echo "$verdict $target" >> "$logs/lane$number.result"
  done
}

run_lanes() {
  local lanes=("$@") pids=() number pid targets target run_start
  run_start=$(date +%s)
  mkdir -p "$logs"
  rm -f "$logs"/*.log "$logs"/lane*.result

  for number in "${!lanes[@]}"; do
    run_lane "$number" "${lanes[$number]}" &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid"
  done

  # A check that left no verdict, because its lane was killed, counts as failed
  for number in "${!lanes[@]}"; do
    IFS=, read -ra targets <<< "${lanes[$number]}"
    for target in "${targets[@]}"; do
      if grep -qx "pass $target" "$logs/lane$number.result" 2>/dev/null; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
        failures+=("$target")
      fi
    done
  done
  echo "=== all lanes: $(( $(date +%s) - run_start )) s"
}

if [ "${1:-}" = --lanes ]; then
  shift
  run_lanes "$@"
  set --
fi

# ----------------------------------------------------------------------------
# One after the other
# ----------------------------------------------------------------------------

for target in "$@"; do
  echo "=== check: $target"
  start=$(date +%s)
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
    echo "=== pass: $target ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$target")
    echo "=== FAIL: $target ($(( $(date +%s) - start )) s)"
  fi
done

for target in "${failures[@]}"; do
  echo "failed: $target"
done
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
