#!/usr/bin/env bash
# runs each continuous-integration step as a make target and counts the results
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

for target in "$@"; do
  echo "=== $target"
  start=$(date +%s)
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
    echo "=== $target passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$target")
    echo "=== $target FAILED in $(( $(date +%s) - start )) s"
  fi
done

for target in "${failures[@]}"; do
  echo "failed: $target"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
