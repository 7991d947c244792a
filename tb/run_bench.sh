#!/bin/sh
# Build the top-level testbench with Verilator and run it outside sign-off.
# Run from the project root: tb/run_bench.sh [plusargs entry ...]
# With no argument every entry of bench.plusargs in design.json is run.
# BENCH_BUILD names another build folder, and BENCH_EXTRA adds source files, as
# the broken cases do. The checkers of the combiner's gate, the idle gates and
# the context store's arbiter are bound in here and not listed among the bench
# files, because they reach into the design.
set -e

build=${BENCH_BUILD:-build/tb_dev}
mkdir -p "$build/logs"

files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module tb_uluru_rake -Mdir "$build/obj" --build-jobs 4 \
  tb/models/*.v $files tb/combiner_gate_check.sv tb/idle_gate_check.sv tb/arbiter_order_check.sv ${BENCH_EXTRA:-} > "$build/logs/build.log" 2>&1 || { tail -40 "$build/logs/build.log"; exit 1; }

if [ $# -eq 0 ]; then
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$build/runs.txt"
else
  printf '%s\n' "$@" > "$build/runs.txt"
fi

failed=0
total_start=$(date +%s.%N)
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  "$build/obj/Vtb_uluru_rake" $plusargs +period_ns=9.042 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v '^- ' "$log" | tail -1)
  printf '%-28s %6.1f s  %s\n' "$name" "$seconds" "$verdict"
  if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    failed=1
  fi
done < "$build/runs.txt"
printf '%-28s %6.1f s\n' "total" "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $failed
