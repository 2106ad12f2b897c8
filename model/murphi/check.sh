#!/bin/sh
set -u

build=$1
model=$2
name=$3
expect=$4
shift 4

mkdir -p "$build"
source="$build/$name.m"
cp "$model" "$source"

# CONSTANTS OF THE VARIANT
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^  $constant : [^;]*;/  $constant : $value;/" "$source"
    if ! grep -q "^  $constant : $value;" "$source"; then
        echo "FAIL $name: constant $constant not found in $model"
        exit 1
    fi
done

# VERIFIER
if ! rumur --deadlock-detection stuttering --threads 1 --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur could not translate the model (see $build/$name.rumur.log)"
    exit 1
fi
if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" > "$build/$name.cc.log" 2>&1; then
    echo "FAIL $name: the verifier did not compile (see $build/$name.cc.log)"
    exit 1
fi

# RUN
start=$(date +%s)
timeout 300 "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)

if [ $status -eq 124 ]; then
    echo "FAIL $name: no answer within 300 s"
    exit 1
fi
if [ -z "$states" ]; then
    echo "FAIL $name: no state count in $build/$name.log (exit $status)"
    exit 1
fi

if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
        echo "PASS $name: no error, $states states, $seconds s"
        exit 0
    fi
    message=$(grep -m 1 -E "failed|deadlock" "$build/$name.log")
    echo "FAIL $name: $message ($states states, $seconds s)"
    exit 1
fi

if [ $status -ne 0 ] && grep -q -F "$expect" "$build/$name.log"; then
    echo "PASS $name: caught \"$expect\", $states states, $seconds s"
    exit 0
fi
message=$(grep -m 1 -E "failed|deadlock|No error" "$build/$name.log")
echo "FAIL $name: expected \"$expect\", got: $message ($states states, $seconds s)"
exit 1
