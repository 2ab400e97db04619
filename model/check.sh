#!/bin/bash
set -u
model=$1
name=$2
out=$3
shift 3
mkdir -p "$out"
log=$out/$name.log

fail() {
  echo "$name: FAIL ($1)"
  exit 1
}

# CONFIGURATION
[ "$(realpath "$model")" = "$(realpath -m "$out/$name.m")" ] || cp "$model" "$out/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -Eq "^  $constant: +[^;]+;" "$out/$name.m" || fail "no constant $constant"
  sed -i -E "s/^(  $constant: +)[^;]+;/\1$value;/" "$out/$name.m"
done

# GENERATE AND COMPILE
rumur --threads "${MODEL_THREADS:-15}" --deadlock-detection stuck "$out/$name.m" -o "$out/$name.c" > "$out/$name.rumur.log" 2>&1 \
  || fail "rumur: $(head -1 "$out/$name.rumur.log")"
cc -std=c11 -O2 -mcx16 -pthread "$out/$name.c" -o "$out/$name" > "$out/$name.cc.log" 2>&1 \
  || fail "cc: $(grep -m1 error "$out/$name.cc.log")"

# RUN
limit=${MODEL_TIME_LIMIT:-300}
start=$(date +%s.%N)
timeout "$limit" "$out/$name" > "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
states=$(sed -nE 's/^[[:space:]]*([0-9]+) states, [0-9]+ rules fired.*/\1/p' "$log" | tail -1)
summary=$(printf '%s states, %.1f s' "${states:-no}" "$seconds")

[ $status -eq 124 ] && fail "time-out after $limit s, $summary"
if [ $status -ne 0 ]; then
  reason=$(grep -A2 'error trace for the error' "$log" | sed -n '3p' | sed -E 's/^[[:space:]]+//')
  [ -n "$reason" ] || reason=$(grep -m1 -oE 'liveness property ".*" violated' "$log")
  fail "${reason:-exit status $status}, $summary"
fi
grep -q 'No error found' "$log" || fail "no verdict in the log, $summary"
[ -n "$states" ] && [ "$states" -gt 0 ] || fail "no states explored"
echo "$name: no error found, $summary"
