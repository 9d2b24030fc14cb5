#!/bin/sh
# Protocol model check

set -u

# Expect "pass", or the error text that a variant must report
name=$1
model=$2
expect=$3
edit=${4:-}

build=${BUILD:-../build/murphi}
threads=${THREADS:-1}
limit=${TIME_LIMIT:-300}

fail() {
  echo "model: $name: FAIL ($1)"
  exit 1
}

# Check the tools
command -v rumur >/dev/null 2>&1 || fail "rumur not found, install the Debian package rumur"
command -v cc >/dev/null 2>&1 || fail "no C compiler"

mkdir -p "$build" || fail "cannot create $build"
source_file=$build/$name.m
log=$build/$name.log

# Write the variant
if [ -n "$edit" ]; then
  sed "$edit" "$model" > "$source_file" || fail "cannot write $source_file"
  if cmp -s "$model" "$source_file"; then
    fail "variant edit '$edit' changed nothing"
  fi
else
  cp "$model" "$source_file" || fail "cannot copy $model"
fi

# Generate and compile the verifier
echo "model: $name: generating the verifier"
rumur --quiet --threads "$threads" --output "$build/$name.c" "$source_file" \
  || fail "rumur failed"
echo "model: $name: compiling"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
  || fail "compilation failed"

# Run it
echo "model: $name: checking, at most $limit s"
start=$(date +%s.%N)
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
end=$(date +%s.%N)
seconds=$(echo "$end $start" | awk '{ printf "%.2f", $1 - $2 }')
grep -E 'thread [0-9]+: [0-9]+ states explored' "$log" | tail -n 3
states=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" | awk '{ print $1 }')
rules=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" | awk '{ print $3 }')

[ "$status" -eq 124 ] && fail "time-out after $limit s"
[ -n "$states" ] || fail "no state count in $log"
summary="$states states, $rules rules fired, $seconds s"

if [ "$expect" = pass ]; then
  [ "$status" -eq 0 ] || fail "$(grep -A2 'error trace for' "$log" | tail -n 1 | sed 's/^[[:space:]]*//'), see $log"
  grep -q 'No error found' "$log" || fail "no result line in $log"
  grep -q 'not hit' "$log" && fail "cover not hit, see $log"
  echo "model: $name: PASS, $summary"
else
  [ "$status" -ne 0 ] || fail "the expected counterexample was not found"
  found=$(grep -A2 'error trace for' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
  case "$found" in
    *"$expect"*) ;;
    *) fail "expected '$expect', found '$found'" ;;
  esac
  echo "model: $name: PASS, counterexample found as designed ($expect), $summary"
fi
