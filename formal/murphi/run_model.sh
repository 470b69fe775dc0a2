#!/bin/bash
set -u

build=$1
name=$2
model=$3
expect=$4
edit=${5:-}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
source=formal/murphi/$model.m
summary=$build/summary.txt
states=-
seconds=-

record() {
  printf '%-34s %-4s %9s %5s  %s\n' "$name" "$1" "$states" "$seconds" "$2" >> "$summary"
  echo "$name: $1 ($2)"
  exit 0
}

mkdir -p "$build"

# MODEL
sed -e "$edit" "$source" > "$build/$name.m" || record FAIL "the edit did not apply"
if [ "$expect" != pass ] && cmp -s "$source" "$build/$name.m"; then
  record FAIL "the edit changed nothing"
fi

# VERIFIER
# Wrong variants run on one thread, so that the trace they report is the same in every run.
if [ "$expect" != pass ]; then
  threads=1
fi
rumur --threads "$threads" --output "$build/$name.c" "$build/$name.m" > "$build/$name.gen.log" 2>&1 \
  || record FAIL "rumur rejected the model, see $name.gen.log"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >> "$build/$name.gen.log" 2>&1 \
  || record FAIL "the verifier did not compile, see $name.gen.log"

# RUN
log=$build/$name.log
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?

totals=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' "$log" | tail -n 1)
if [ -n "$totals" ]; then
  states=$(echo "$totals" | awk '{print $1}')
  seconds=$(echo "$totals" | awk '{print $NF}')
fi
message=$(awk '/error trace for the error:/ { getline; getline; print; exit }
               /liveness property .* violated:/ { print; exit }' "$log" | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]*: //')

case $status in
  0|1) ;;
  124) record FAIL "time-out after ${limit}s" ;;
  *) record FAIL "the verifier stopped with status $status" ;;
esac
[ -n "$totals" ] || record FAIL "no state count in $name.log"

# VERDICT
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$log" && ! grep -q 'not hit' "$log"; then
    record PASS "no error, every cover hit"
  fi
  record FAIL "expected no error: ${message:-see $name.log}"
fi

pattern=${expect// or /|}
if [ "$status" -eq 1 ] && echo "$message" | grep -Eq "$pattern"; then
  record PASS "failed as expected: $message"
fi
record FAIL "expected a failure on '$expect', got: ${message:-none}"
