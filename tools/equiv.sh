#!/usr/bin/env bash
# Equivalence of a layout netlist of uluru_rake with its RTL, by eqcheck.
# usage: tools/equiv.sh NETLIST FILE_LIST KIT_DIR HINTS_DIR WORK_DIR
# Exit 0 proved equal, 1 a difference found, 2 no answer or no run.

set -euo pipefail
trap 'exit 2' ERR

if [ $# -ne 5 ]; then
    echo "usage: $0 NETLIST FILE_LIST KIT_DIR HINTS_DIR WORK_DIR" >&2
    exit 2
fi

if [ -z "${PDK_ROOT:-}" ]; then
    echo "PDK_ROOT must name the installed PDK" >&2
    exit 2
fi

# eqcheck refuses any path through a symbolic link, and build/ is usually one.
netlist=$(realpath -e "$1")
file_list=$(realpath -e "$2")
kit_dir=$(realpath -e "$3")
hints_dir=$(realpath -e "$4")
mkdir -p "$5"
work_dir=$(realpath -e "$5")
template=$(realpath -e "$(dirname "$0")/equiv_job.yaml")
start=$SECONDS

rm -rf "$work_dir/inputs" "$work_dir/job.yaml" "$work_dir/eqcheck.out" \
    "$work_dir/eqcheck.log" "$work_dir/report.json" "$work_dir/ref.log"
mkdir -p "$work_dir/inputs"

# Libraries
liberty_files=(
    "$(realpath -e "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")"
    "$kit_dir/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
    "$kit_dir/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
)
lib_options=()
lib_list=""
for lib in "${liberty_files[@]}"; do
    lib_options+=(--lib "$lib")
    lib_list+="${lib_list:+, }'$lib'"
done

# Reference
# The RTL ties scan_out low and layout drives it from the chains, so the
# port is left out of both designs.
if ! gatesyn ref --top uluru_rake "${lib_options[@]}" --remove-port scan_out --threads 4 \
    --findings "$work_dir/inputs/ref.findings" -o "$work_dir/inputs/ref.v" \
    -f "$file_list" > "$work_dir/ref.log" 2>&1; then
    tail -n 20 "$work_dir/ref.log" >&2
    echo "no reference written, log $work_dir/ref.log" >&2
    exit 2
fi
grep -E '^(x|z|undriven|latch|full_case|parallel_case|warning) ' "$work_dir/inputs/ref.findings" \
    | sed 's/^/reference finding: /' || true

# Netlist without the scan outputs
awk -v ports="scan_out" '
BEGIN {
    count = split(ports, list, " ")
    for (i = 1; i <= count; i++) {
        removed[list[i]] = 1
    }
}

state == 0 && /^module / {
    state = 1
    header = ""
}

state == 1 {
    header = header $0
    if ($0 !~ /\);/) {
        next
    }
    open = index(header, "(")
    names = substr(header, open + 1)
    sub(/\);.*$/, "", names)
    gsub(/[ \t]/, "", names)
    count = split(names, list, ",")
    line = substr(header, 1, open)
    kept = 0
    for (i = 1; i <= count; i++) {
        if (!(list[i] in removed)) {
            line = line (kept++ ? ",\n    " : "") list[i]
        }
    }
    print line ");"
    state = 2
    next
}

state == 2 && $1 == "output" {
    name = $NF
    sub(/;$/, "", name)
    if (name in removed) {
        sub(/output/, "wire")
    }
}

{ print }
' "$netlist" > "$work_dir/inputs/netlist.v"
if grep -q '^ *output .*scan_out;' "$work_dir/inputs/netlist.v"; then
    echo "scan_out is still a port of $work_dir/inputs/netlist.v" >&2
    exit 2
fi

# Hints of the same synthesis run
cp -r "$hints_dir" "$work_dir/inputs/hints"

# Job
sed "s|@LIBERTY_FILES@|$lib_list|" "$template" > "$work_dir/job.yaml"

# Proof
# eqcheck ends 1 on a difference. Any other exit but 0 (no answer within the
# budget, a refused input, a tool fault) counts as a failed check.
cd "$work_dir"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict:" eqcheck.out | sed 's/^.*Verdict: /eqcheck verdict: /' || true
echo "equivalence of $netlist: eqcheck exit $status after $((SECONDS - start)) s, log $work_dir/eqcheck.out"
case $status in
    0) exit 0 ;;
    1) exit 1 ;;
    *) exit 2 ;;
esac
