#!/usr/bin/env bash
# Continuous integration steps
# Each argument is a make target. Every step runs even after a failure, and
# the summary line gives the count of each. A GRADE in the environment goes
# on each step's command line, where it outranks one that a parent make was
# given.
set -u
passed=0
failed=0
failed_steps=""
for step in "$@"; do
  echo "ci: step $step started at $(date +%H:%M:%S)"
  if make --no-print-directory ${GRADE:+GRADE=$GRADE} "$step"; then
    echo "ci: step $step passed"
    passed=$((passed + 1))
  else
    echo "ci: step $step FAILED"
    failed=$((failed + 1))
    failed_steps="$failed_steps $step"
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps:$failed_steps"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
