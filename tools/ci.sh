#!/bin/bash
# Run every CI stage, report each, and fail if any failed
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

for stage in "$@"; do
    start=$(date +%s)
    echo "=== $stage"
    if make --no-print-directory "$stage"; then
        passed=$((passed + 1))
        echo "=== $stage passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$stage")
        echo "=== $stage FAILED after $(( $(date +%s) - start )) s"
    fi
done

[ "$failed" -eq 0 ] || echo "failed stages: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
