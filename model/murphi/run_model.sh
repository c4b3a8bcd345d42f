#!/bin/bash
# usage: run_model.sh OUT NAME MODEL DEADLOCK THREADS EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the text of the error that the run must find
set -u
out=$1
name=$2
model=$3
deadlock=$4
threads=$5
expect=$6
shift 6
limit=${MODEL_LIMIT:-300}
here=$(dirname "$0")

mkdir -p "$out"
cp "$here/$model.m" "$out/$name.m"

# constant changes, each of which must hit exactly one declaration
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if [ "$(grep -c "^  $constant : .*;$" "$out/$name.m")" != 1 ]; then
    echo "FAIL $name: constant $constant not declared exactly once in $model.m"
    exit 1
  fi
  sed -i "s/^  $constant : .*;$/  $constant : $value;/" "$out/$name.m"
done

if ! rumur --threads "$threads" --deadlock-detection "$deadlock" --pack-state off \
    --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1; then
  echo "FAIL $name: rumur did not accept the model"
  cat "$out/$name.rumur.log"
  exit 1
fi
if ! cc -O2 -mcx16 -std=c11 -pthread -o "$out/$name" "$out/$name.c" > "$out/$name.cc.log" 2>&1; then
  echo "FAIL $name: the checker did not compile"
  tail -20 "$out/$name.cc.log"
  exit 1
fi

start=$(date +%s)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -E "^\s+[0-9]+ states, [0-9]+ rules fired" "$out/$name.log" | tail -1 | sed "s/^\s*//; s/\.$//")
found=$(grep -A2 "error trace for the error" "$out/$name.log" | sed -n 3p | sed 's/^\s*//')

if [ "$status" = 124 ]; then
  echo "FAIL $name: no result within $limit s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" = 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "PASS $name: $explored (${seconds} s wall)"
    exit 0
  fi
  echo "FAIL $name: ${found:-exit status $status} ($explored)"
  exit 1
fi
if [ "$status" != 0 ] && [[ "$found" == *"$expect"* ]]; then
  echo "PASS $name: counterexample as expected, $found ($explored)"
  exit 0
fi
echo "FAIL $name: expected the error \"$expect\", got ${found:-exit status $status}"
exit 1
