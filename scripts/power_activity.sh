#!/bin/sh
# Toggle counts of a netlist over the testbench's idle and workload windows
# usage: scripts/power_activity.sh NETLIST OUT_DIR
# Needs FOURSTATE_SIM and GATE_SIM, the simulator wrappers of tools/tools.mk.
set -u

netlist=$1
out=$2
mkdir -p "$out"
rm -f "$out"/*.saif "$out"/*.window

fail() {
  echo "ACTIVITY FAIL: $*"
  exit 1
}

[ -r "$netlist" ] || fail "cannot read the netlist $netlist"
[ -n "${FOURSTATE_SIM:-}" ] && [ -n "${GATE_SIM:-}" ] || fail "FOURSTATE_SIM and GATE_SIM are not set"
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v"; do
  [ -r "$file" ] || fail "cannot read the kit's cell models $file"
done

# File lists: the RTL with the bench's own cell and SRAM models, and the netlist with
# the kit's cell models and the same SRAM models.
python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
  > "$out/design.f" || fail "cannot read design.json"
{ ls tb/models/*.v; cat "$out/design.f"; } > "$out/rtl.f"
{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  echo "$kit/primitives.v"
  echo "$kit/sky130_fd_sc_hd.v"
  ls tb/models/sky130_sram_*.v
  echo "$netlist"
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))'
} > "$out/netlist.f"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# figure NAME LOG: the value of a FIGURE line, empty when there is none
figure() {
  sed -n "s/^FIGURE $1 \([0-9.]*\)\$/\1/p" "$2" | tail -1
}

for test in idle workload; do
  # The RTL run gives the window.
  rtl_log=$out/rtl_$test.log
  $FOURSTATE_SIM tb_uluru_rake "$out/rtl.f" +test=$test +period_ns=$period > "$rtl_log" 2>&1 \
    || fail "the $test run on the RTL failed, see $rtl_log"
  grep -q '^BENCH PASS$' "$rtl_log" || fail "the $test run on the RTL did not pass, see $rtl_log"
  start=$(figure ${test}_start_ns "$rtl_log")
  end=$(figure ${test}_end_ns "$rtl_log")
  case "$start$end" in
    ""|*[!0-9]*) fail "the $test run printed no whole ${test}_start_ns and ${test}_end_ns, see $rtl_log" ;;
  esac

  # The netlist run counts toggles from the window's start and stops 1 ns after its end.
  # Up to there it must print what the RTL run printed. The bench prints the idle window
  # as it passes, so the netlist run confirms it. It prints the workload window only
  # after a register read that follows it, but both of its ends are counted in sl_clk
  # cycles of the stimulus, so they are the RTL run's.
  gate_log=$out/netlist_$test.log
  from_ps=$((start * 1000))
  until_ps=$(((end + 1) * 1000))
  $GATE_SIM tb_uluru_rake "$out/netlist.f" --window "$out/$test.saif" tb_uluru_rake.dut $from_ps $until_ps \
    +test=$test +period_ns=$period > "$gate_log" 2>&1 \
    || fail "the $test run on the netlist failed, see $gate_log"
  grep -v 'warning' "$rtl_log" > "$out/rtl_$test.lines"
  grep -v 'warning' "$gate_log" > "$out/netlist_$test.lines"
  grep -q '^case ' "$out/netlist_$test.lines" || fail "the $test run on the netlist loaded no case, see $gate_log"
  lines=$(wc -l < "$out/netlist_$test.lines")
  head -n "$lines" "$out/rtl_$test.lines" | cmp -s - "$out/netlist_$test.lines" \
    || fail "the $test run on the netlist printed other lines than on the RTL, see $gate_log"
  for name in ${test}_start_ns ${test}_end_ns; do
    value=$(figure $name "$gate_log")
    if [ -n "$value" ] && [ "$value" != "$(figure $name "$rtl_log")" ]; then
      fail "$name is $value on the netlist, see $gate_log"
    fi
  done
  if [ "$(grep -c "^FIGURE ${test}_\(start\|end\)_ns" "$out/netlist_$test.lines")" -eq 2 ]; then
    origin="the netlist run printed the same"
  else
    origin="as the RTL run printed it"
  fi
  echo "$start $end" > "$out/$test.window"
  echo "$test: window $start to $end ns, $origin, toggles in $out/$test.saif"
done

echo "ACTIVITY PASS: idle and workload windows of $netlist"
