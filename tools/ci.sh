#!/bin/bash
# Run every CI stage, report each, and fail if any failed
cd "$(dirname "$0")/.."

# Every target names the stages it reads, so each stage runs its targets side
# by side, on at most eight cores (each Verilator build uses four threads)
jobs=$(nproc)
[ "$jobs" -le 8 ] || jobs=8

passed=0
failed=0
failures=()

for stage in "$@"; do
    start=$(date +%s)
    echo "=== $stage"
    if make --no-print-directory -j"$jobs" --output-sync=target "$stage"; then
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
