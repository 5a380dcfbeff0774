#!/bin/bash
# Run top-level cases side by side and report them in case order
# usage: run_cases.sh JOBS OUT_ROOT SIMULATOR CASE...
# With RUN_CASES_COVERAGE=1 every case writes OUT_ROOT/CASE/coverage.dat, and
# a case without it stops the run with status 2.
set -u

jobs=$1
out_root=$2
simulator=$3
shift 3
[ "$#" -gt 0 ] || { echo "run_cases: no case given"; exit 2; }
export out_root simulator
export RUN_CASES_COVERAGE=${RUN_CASES_COVERAGE:-0}
mkdir -p "$out_root"

# one case, its report and status kept for the ordered listing
run_one() {
    name=$1
    rm -f "$out_root/$name.out" "$out_root/$name.status"
    extra=()
    [ "$RUN_CASES_COVERAGE" = 1 ] && extra=("+verilator+coverage+file+$out_root/$name/coverage.dat")
    tb/top/run_case.sh "tests/cases/$name" "$out_root/$name" "$simulator" "${extra[@]}" \
        > "$out_root/$name.out" 2>&1
    echo $? > "$out_root/$name.status"
}
export -f run_one

printf '%s\n' "$@" | xargs -P "$jobs" -I{} bash -c 'run_one "$1"' _ {}

# A case without a status or without its coverage data counts as failed.
failed=""
no_data=""
for name in "$@"; do
    echo "=== $name"
    cat "$out_root/$name.out" 2>/dev/null
    status=$(cat "$out_root/$name.status" 2>/dev/null)
    [ "$status" = 0 ] || failed="$failed $name"
    if [ "$RUN_CASES_COVERAGE" = 1 ] && [ ! -s "$out_root/$name/coverage.dat" ]; then
        echo "run_cases: $name wrote no coverage data"
        no_data="$no_data $name"
    fi
done
echo "run_cases: $# cases, failed:${failed:- none}"
[ -z "$no_data" ] || exit 2
[ -z "$failed" ]
