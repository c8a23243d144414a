#!/usr/bin/env bash
# Protocol model runs
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/murphi}
mkdir -p "$out"

# Each case is: model, constant override (or -), expected result.
# The overrides plant the draft rules and faults that must be caught.
cases=(
  "register_protocol -        pass"
  "register_protocol RULES=0  fail"
  "register_protocol RULES=1  fail"
  "register_protocol FAULT=1  fail"
  "register_protocol FAULT=2  fail"
  "register_protocol FAULT=3  fail"
  "buffer_ownership_bridge -        pass"
  "buffer_ownership_bridge RULES=0  fail"
  "buffer_ownership_bridge FAULT=1  fail"
  "buffer_ownership_bridge FAULT=2  fail"
  "buffer_ownership_bridge FAULT=3  fail"
  "buffer_ownership_bridge FAULT=4  fail"
  "buffer_ownership_bridge FAULT=5  fail"
  "buffer_ownership_events -        pass"
  "buffer_ownership_events RULES=0  fail"
  "buffer_ownership_events FAULT=1  fail"
  "buffer_ownership_events FAULT=2  fail"
  "buffer_ownership_events FAULT=3  fail"
  "buffer_ownership_events FAULT=4  fail"
)

passed=0
failed=0

for entry in "${cases[@]}"; do
  read -r model override expect <<<"$entry"
  name=$model
  [ "$override" != - ] && name=${model}_${override/=/}
  source=$here/$model.m
  work=$out/$name
  log=$work.log
  echo "running $name (expect $expect)"

  # plant the override into a copy of the model
  if [ ! -f "$source" ]; then
    echo "FAIL $name: missing $source"
    failed=$((failed + 1))
    continue
  fi
  if [ "$override" = - ]; then
    cp "$source" "$work.m"
  else
    key=${override%%=*}
    value=${override#*=}
    sed "s/^  $key: [0-9]*;/  $key: $value;/" "$source" >"$work.m"
    if ! grep -q "^  $key: $value;" "$work.m"; then
      echo "FAIL $name: constant $key not found"
      failed=$((failed + 1))
      continue
    fi
  fi

  # generate and build the checker
  if ! rumur --quiet --threads 2 --deadlock-detection off \
      --counterexample-trace full "$work.m" --output "$work.c" >"$log" 2>&1 ||
     ! gcc -std=c11 -O2 -mcx16 "$work.c" -o "$work" -lpthread >>"$log" 2>&1; then
    echo "FAIL $name: checker did not build, see $log"
    failed=$((failed + 1))
    continue
  fi

  # run with a five-minute limit
  start=$(date +%s)
  timeout 300 "$work" >>"$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)
  finding=$(awk '/error trace for the error/ { getline; getline; sub(/.*: /, ""); sub(/^[ \t]+/, ""); print; exit }' "$log")

  if [ $status -eq 124 ]; then
    result=timeout
  elif [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
    result=pass
  elif [ $status -ne 0 ] && grep -Eq '[1-9][0-9]* error\(s\) found' "$log"; then
    result=fail
  else
    result="undecided (exit $status)"
  fi

  if [ "$result" = "$expect" ]; then
    echo "ok   $name: $result, $states, ${seconds}s ${finding:+($finding)}"
    passed=$((passed + 1))
  else
    echo "FAIL $name: $result, expected $expect, see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
