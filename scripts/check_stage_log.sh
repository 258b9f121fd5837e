#!/usr/bin/env bash
# Fails when a layout stage's log shows a constraint that matches nothing.
set -u
log=${1:-}
if [ ! -s "$log" ]; then
  echo "check_stage_log: no log at '$log'"
  exit 2
fi
if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing|there is no clock)' "$log"; then
  echo "check_stage_log: FAIL, constraints read in $log name objects that match nothing"
  exit 1
fi
echo "check_stage_log: every constraint read in $log matches"
