#!/bin/sh
# Four-state simulation of the RTL through reset
# usage: scripts/fourstate_reset.sh OUT_DIR [RTL_FILE ...]
# With no RTL files, those of design.json are simulated. Needs FOURSTATE_SIM, the
# simulator wrapper of tools/tools.mk.
set -u

out=$1
shift
mkdir -p "$out"

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

[ -n "${FOURSTATE_SIM:-}" ] || fail "FOURSTATE_SIM is not set"
{
  ls tb/models/*.v
  if [ $# -gt 0 ]; then
    printf '%s\n' "$@"
  else
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' || fail "cannot read design.json"
  fi
  echo scripts/fourstate_tb.sv
} > "$out/rtl.f"

$FOURSTATE_SIM fourstate_tb "$out/rtl.f" > "$out/run.log" 2>&1 \
  || fail "the simulation did not run to its end, see $out/run.log"
grep -E '^unknown: |^FOURSTATE (PASS|FAIL)' "$out/run.log"
