#!/bin/sh
# Simulation of a netlist with the kit's cell models, their timing left out
# usage: tools/gatesim.sh TOP FILE_LIST [--window SAIF SCOPE FROM_PS UNTIL_PS] [+plusarg ...]
#
# With a window the run writes the toggle counts of SCOPE (a dotted instance path)
# from FROM_PS on and stops at UNTIL_PS. Stopping there is a pass only when the
# run has reported no error by then.
set -e
top=$1
list=$2
shift 2

window=""
if [ "${1:-}" = "--window" ]; then
  saif=$2
  scope=$3
  from=$4
  until=$5
  shift 5
  status=$saif.status
  rm -f "$saif" "$status"
  window="--activity $saif --activity-scope $scope --activity-from $from -timeout $until --status $status --status-ended"
fi

rc=0
poppy sim --threads 2 --build-threads 2 -nospecify --timescale 1ns/1ps --top "$top" -f "$list" $window "$@" || rc=$?
if [ -z "$window" ]; then
  exit $rc
fi

# The status file holds "stopped ERRORS" and "timeout TIME" for a run that reached
# the end of its window.
if [ -f "$status" ] && grep -qx 'stopped 0' "$status" && grep -q '^timeout ' "$status" && [ -s "$saif" ]; then
  exit 0
fi
echo "gatesim: the run did not reach the end of its window cleanly ($(tr '\n' ' ' < "$status" 2>/dev/null))"
exit 1
