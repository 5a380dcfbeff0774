#!/bin/sh
# Build and run one Murphi model with rumur and judge its log

set -u

if [ $# -lt 4 ]; then
    echo "usage: check_model.sh MODEL.m OUTDIR NAME pass|'EXPECTED FAILURE' [CONSTANT=VALUE ...]"
    exit 1
fi

model=$1
outdir=$2
name=$3
expect=$4
shift 4

rumur=${RUMUR:-rumur}
compiler=${CC:-cc}
threads=${MODEL_THREADS:-2}

# One thread gives the shortest trace for an expected counterexample.
[ "$expect" = pass ] || threads=1
limit=${MODEL_TIMEOUT:-300}

fail() {
    echo "model $name: FAIL, $*"
    exit 1
}

# Tools
for tool in "$rumur" "$compiler" timeout; do
    command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
[ -f "$model" ] || fail "$model not found"
mkdir -p "$outdir" || fail "cannot create $outdir"

# Model variant
source="$outdir/$name.m"
cp "$model" "$source" || fail "cannot copy $model"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    count=$(grep -c "^  $constant: .*;" "$source")
    [ "$count" = 1 ] || fail "constant $constant found $count times"
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
done

# Verifier
"$rumur" --threads "$threads" --deadlock-detection off --colour off \
    --output "$outdir/$name.c" "$source" > "$outdir/$name.rumur.log" 2>&1 \
    || fail "rumur rejected the model, see $outdir/$name.rumur.log"
"$compiler" -O2 -mcx16 -o "$outdir/$name" "$outdir/$name.c" -lpthread \
    > "$outdir/$name.cc.log" 2>&1 \
    || fail "cc failed, see $outdir/$name.cc.log"

# Run
log="$outdir/$name.log"
timeout "$limit" "$outdir/$name" > "$log" 2>&1
status=$?
[ "$status" = 124 ] && fail "no result within $limit s"

# Report
summary=$(grep -A2 '^State Space Explored:' "$log" | grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$' | sed 's/^[[:space:]]*//')
[ -n "$summary" ] || fail "no state space summary in $log (exit $status)"

if [ "$expect" = pass ]; then
    grep -q '^[[:space:]]*No error found\.$' "$log" && [ "$status" = 0 ] \
        || fail "$(grep -m1 -E 'Assertion failed|liveness property|undefined value|deadlock|error\(s\) found' "$log" | sed 's/^[[:space:]]*//') ($summary)"
    echo "model $name: pass, $summary"
else
    grep -q '^[[:space:]]*1 error(s) found\.$' "$log" || fail "no counterexample ($summary)"
    grep -q -F "$expect" "$log" \
        || fail "counterexample is not \"$expect\": $(grep -m1 -E 'Assertion failed|liveness property|undefined value' "$log" | sed 's/^[[:space:]]*//')"
    echo "model $name: counterexample as expected, \"$expect\", $summary"
fi
