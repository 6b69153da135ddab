#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
findings=0
if [ "${1:-}" = "--findings" ]; then
    findings=1
    shift
fi
work=${1:-}
keep=1
if [ -z "$work" ]; then
    work=$(mktemp -d)
    keep=0
fi
mkdir -p "$work"
limit=${MODEL_TIMEOUT:-300}
status=0

for tool in rumur cc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "model: $tool not found" >&2
        exit 1
    fi
done

# Build and run one model. A variant sets one switch of the model and must fail with the given assertion.
check() {
    local model=$1 switch=$2 options=$3 expected=${4:-}
    local name=$model source="$here/murphi/$model.m"
    if [ -n "$switch" ]; then
        name="$model-${switch%%=*}"
        source="$work/$name.m"
        sed "s/^  ${switch%%=*}: [a-z0-9]*;/  ${switch%%=*}: ${switch#*=};/" "$here/murphi/$model.m" > "$source"
        if cmp -s "$source" "$here/murphi/$model.m"; then
            echo "$name: FAIL, no switch ${switch%%=*} in $model.m"
            status=1
            return
        fi
    fi

    if ! rumur --threads 2 $options --output "$work/$name.c" "$source" > "$work/$name.rumur.log" 2>&1 \
        || ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1; then
        echo "$name: FAIL, does not build (see $work)"
        status=1
        return
    fi
    timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1
    local code=$?
    local figures
    figures=$(grep -E '^\s*[0-9]+ states, [0-9]+ rules fired in' "$work/$name.log" | sed 's/^\s*//')
    local error
    error=$(grep -v 'error trace' "$work/$name.log" | grep -m1 -E 'failed|deadlock|error' | sed 's/^\s*//')

    if [ -z "$switch" ]; then
        if [ $code -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
            echo "$name: pass, $figures"
        elif [ $code -eq 124 ]; then
            echo "$name: FAIL, not finished in $limit s"
            status=1
        else
            echo "$name: FAIL, $error ($figures)"
            status=1
        fi
    else
        if [ $code -ne 0 ] && [ $code -ne 124 ] && [[ "$error" == *"$expected"* ]]; then
            echo "$name: fails as expected, $figures"
        else
            echo "$name: FAIL, the counterexample is no longer found"
            status=1
        fi
    fi
}

check messages "" ""

# The pipeline model runs a bounded number of commands and then idles, and an idle state repeats itself.
check pipeline "" "--deadlock-detection stuck"

if [ $findings -eq 1 ]; then
    stuck="--deadlock-detection stuck"
    check messages CHAIN_AS_WRITTEN=true "" "record signs data that does not start a burst"
    check messages COLLISION_AT_P=true "" "records leave out of resolution order"
    check messages EVERY_BURST_REPORTED=true "" "burst left without a record"
    check messages LOOKBACK=1 "" "new head searches behind the strobe history"
    check pipeline RECORDS_PER_CYCLE=2 "$stuck" "more records in one cycle than evt_burst can count"
    check pipeline OFFSET_BYPASS=false "$stuck" "offset a cycle old"
    check pipeline STRADDLE_LATE=true "$stuck" "orphan recorded while a command was waiting"
    check pipeline RELEASE_AT_RESOLUTION=true "$stuck" "slot array overwrites a waiting command"
    check pipeline CHAIN_AS_WRITTEN=true "$stuck" "record signs data that does not start a burst"
fi

if [ $status -ne 0 ] || [ $keep -eq 1 ]; then
    echo "model: logs in $work"
else
    rm -rf "$work"
fi
exit $status
