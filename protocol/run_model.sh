#!/bin/sh
# Usage: run_model.sh MODEL.m OUT_DIR NAME EXPECT [CONSTANT VALUE]
# EXPECT is "pass" or the start of the message that the run must fail with.
set -eu

model=$1
out=$2
name=$3
expect=$4
threads=${MODEL_THREADS:-8}
limit=${MODEL_TIME_LIMIT:-600}

mkdir -p "$out"
source="$out/$name.m"

# Variant: one constant changed
if [ $# -ge 6 ]; then
    sed "s/^  $5 : .*;/  $5 : $6;/" "$model" > "$source"
    grep -q "^  $5 : $6;" "$source" || { echo "$name: constant $5 not found in $model"; exit 1; }
else
    cp "$model" "$source"
fi

rumur --threads "$threads" --pack-state off --deadlock-detection off \
    --output "$out/$name.c" "$source"
cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

# Run with a time limit
start=$(date +%s)
status=0
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
found=$(sed -n '/error trace for the error/{n;n;p;}' "$out/$name.log" | sed 's/^[[:space:]]*//' | head -n 1)
echo "$name: exit $status, ${states:-no} states, $seconds s${found:+, $found}" | tee "$out/$name.summary"

if [ "$status" -eq 124 ]; then
    echo "$name: did not finish within $limit s"
    exit 1
fi
if [ -z "$states" ]; then
    echo "$name: no state count in $out/$name.log"
    exit 1
fi

if [ "$expect" = pass ]; then
    if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
        echo "$name: failed, see $out/$name.log"
        exit 1
    fi
else
    if [ "$status" -eq 0 ]; then
        echo "$name: expected to fail with \"$expect\" but passed"
        exit 1
    fi
    case "$found" in
        *"$expect"*) echo "$name: failed as expected" ;;
        *) echo "$name: expected \"$expect\", see $out/$name.log"; exit 1 ;;
    esac
fi
