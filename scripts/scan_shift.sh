#!/bin/sh
# Scan shift through every chain of a netlist, with chain lengths traced from its layout
# usage: scripts/scan_shift.sh NETLIST DEF OUT_DIR
# Needs GATE_SIM, the netlist simulator wrapper of tools/tools.mk.
set -u

netlist=$1
def=$2
out=$3
mkdir -p "$out"
rm -f "$out/chains.txt"

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

[ -r "$netlist" ] || fail "cannot read the netlist $netlist"
[ -r "$def" ] || fail "cannot read the layout $def"
[ -n "${GATE_SIM:-}" ] || fail "GATE_SIM is not set"
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Chains as the layout has them. The trace also holds each chain to its clock and edge.
DEF=$def RULES=scan_chains PENDING=/dev/null CHAIN_FILE=$out/chains.txt \
  openroad -no_init -exit scripts/check_floorplan.tcl > "$out/chains.log" 2>&1
grep -E '^(PASS|FAIL) floorplan/scan_chains' "$out/chains.log"
[ -s "$out/chains.txt" ] || fail "no chain traced from $def, see $out/chains.log"

{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  echo "$kit/primitives.v"
  echo "$kit/sky130_fd_sc_hd.v"
  ls tb/models/sky130_sram_*.v
  echo "$netlist"
  echo scripts/scan_shift_tb.sv
} > "$out/netlist.f"

$GATE_SIM scan_shift_tb "$out/netlist.f" +chains="$out/chains.txt" > "$out/shift.log" 2>&1 \
  || fail "the shift simulation did not run to its end, see $out/shift.log"
grep -E '^chain [0-9]+: |^SCAN (PASS|FAIL)' "$out/shift.log"
