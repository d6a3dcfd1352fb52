#!/bin/sh
name=$1
pattern=$2
shift 2
output=$("$@" 2>&1)
status=$?
printf '%s\n' "$output"
if [ $status -ne 0 ] && printf '%s\n' "$output" | grep -Eq "$pattern"; then
  echo "case $name: failed as expected PASS"
else
  echo "case $name: exit $status, no line matching '$pattern' FAIL"
  exit 1
fi
