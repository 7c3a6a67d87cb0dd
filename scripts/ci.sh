#!/usr/bin/env bash
# runs each continuous-integration step as a make target and counts the results; targets joined by '+' run side
# by side, each counted on its own
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
logs=$(mktemp -d)

for step in "$@"; do
  IFS=+ read -r -a targets <<< "$step"
  pids=()
  starts=()
  for target in "${targets[@]}"; do
    echo "=== $target"
    starts+=("$(date +%s)")
    if [ "${#targets[@]}" -eq 1 ]; then
      make --no-print-directory "$target" &
    else
      make --no-print-directory "$target" > "$logs/$target.log" 2>&1 &
    fi
    pids+=("$!")
  done

  for i in "${!targets[@]}"; do
    target=${targets[$i]}
    wait "${pids[$i]}"
    status=$?
    [ "${#targets[@]}" -gt 1 ] && cat "$logs/$target.log"
    if [ "$status" -eq 0 ]; then
      passed=$((passed + 1))
      echo "=== $target passed in $(( $(date +%s) - ${starts[$i]} )) s"
    else
      failed=$((failed + 1))
      failures+=("$target")
      echo "=== $target FAILED in $(( $(date +%s) - ${starts[$i]} )) s"
    fi
  done
done
rm -rf "$logs"

for target in "${failures[@]}"; do
  echo "failed: $target"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
