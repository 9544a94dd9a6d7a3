#!/bin/sh
# =============================================================================
# variant.sh
# Run model variants that must find an error
# =============================================================================
set -u
build=$1
threads=$2
limit=$3
shift 3
model_dir=$(cd "$(dirname "$0")" && pwd)
status=0

while [ $# -ge 5 ]; do
  name=$1
  model=$2
  switch=$3
  value=$4
  expect=$(echo "$5" | tr '_' ' ')
  shift 5

  # copy the model with one switch changed
  sed "s/^\(  $switch *:\) *[^;]*;/\1 $value;/" "$model_dir/$model.m" > "$build/$name.m"
  if ! grep -q "^  $switch *: $value;" "$build/$name.m"; then
    echo "$name: switch $switch not found"
    status=1
    continue
  fi

  rumur --deadlock-detection stuck --threads "$threads" --output "$build/$name.c" "$build/$name.m" > /dev/null || { echo "$name: rumur failed"; status=1; continue; }
  cc -O2 -mcx16 -o "$build/$name.bin" "$build/$name.c" -lpthread || { echo "$name: compile failed"; status=1; continue; }
  timeout "$limit" "$build/$name.bin" > "$build/$name.log" 2>&1

  # the error must be found, and be the expected one
  found=$(grep -A2 'error trace for the error' "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')
  if [ -n "$found" ] && echo "$found" | grep -q "$expect"; then
    echo "$name: $switch = $value fails as expected: $found"
  else
    echo "$name: $switch = $value did not give '$expect' (got '$found')"
    status=1
  fi
done

exit $status
