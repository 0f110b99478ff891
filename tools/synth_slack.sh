#!/bin/bash
# Slack of a synthesis run

# Read the worst slack against the clock from the result note of the log
log=$1
line=$(grep -o 'FLOW-040\].*' "$log" | tail -1)
if [[ $line =~ met\ with\ ([0-9.]+)\ ps\ to\ spare ]]; then
  echo "worst_slack_ps ${BASH_REMATCH[1]}"
elif [[ $line =~ missed\ by\ ([0-9.]+)\ ps ]]; then
  echo "worst_slack_ps -${BASH_REMATCH[1]}"
else
  echo "synth_slack: no result note in $log" >&2
  exit 1
fi
