#!/usr/bin/env bash
# Scan shift simulation

# Usage, from the project root:
#   scripts/gatesim/scan_shift.sh slice OUT SLICE_NETLIST
#   scripts/gatesim/scan_shift.sh top OUT SLICE_NETLIST TOP_NETLIST
# GATESIM_SIMULATOR=icarus or verilator overrides the simulator of the level.
set -uo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"

fail() {
    echo "scan_shift: FAIL $*"
    echo "SCAN SHIFT FAIL"
    exit 1
}

# Read the arguments
level="${1:-}"
out="${2:-}"
slice_netlist="${3:-}"
top_netlist="${4:-}"
case "$level" in
    slice) [ -n "$slice_netlist" ] || fail "usage: scan_shift.sh slice OUT SLICE_NETLIST" ;;
    top) [ -n "$top_netlist" ] || fail "usage: scan_shift.sh top OUT SLICE_NETLIST TOP_NETLIST" ;;
    *) fail "the level must be slice or top, not '$level'" ;;
esac
for netlist in "$slice_netlist" ${top_netlist:+"$top_netlist"}; do
    [ -s "$netlist" ] || fail "netlist $netlist does not exist"
done

# Choose the simulator
# The top runs two-state in Verilator, because Icarus takes about four minutes to shift one
# slice netlist and so about half an hour for the top's nine.
if [ "$level" = slice ]; then
    simulator="${GATESIM_SIMULATOR:-icarus}"
else
    simulator="${GATESIM_SIMULATOR:-verilator}"
fi
case "$simulator" in
    icarus) tools="yosys python3 iverilog vvp stdbuf" ;;
    verilator) tools="yosys python3 verilator" ;;
    *) fail "unknown simulator $simulator" ;;
esac
for tool in $tools timeout; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
mkdir -p "$out" || fail "cannot create $out"
out="$(cd "$out" && pwd)"
slice_netlist="$(realpath "$slice_netlist")"
[ -z "$top_netlist" ] || top_netlist="$(realpath "$top_netlist")"
rm -f "$out"/chains.vh "$out"/simulation.log
echo "scan_shift: $level level on $simulator, results in $out"

# Build the cell models
echo "scan_shift: writing cell models from Liberty"
GATESIM_CELLS="$out/cells.v" timeout 600 yosys -q -c "$here/cell_models.tcl" > "$out/cells.log" 2>&1 \
    || fail "cell models, see $out/cells.log"
models=("$out/cells.v" "$here/clock_gate.v" "$root/models/fakeregfile_64x64.v" "$root/models/fakeregfile_128x64.v")

# Read the netlists for the trace
echo "scan_shift: reading the netlists"
cat > "$out/read_slice.ys" <<EOF
read_verilog -lib ${models[*]}
read_verilog $slice_netlist
hierarchy -top pbw_slice
write_json $out/pbw_slice.json
EOF
timeout 600 yosys -q -s "$out/read_slice.ys" > "$out/read_slice.log" 2>&1 || fail "reading $slice_netlist, see $out/read_slice.log"
if [ "$level" = top ]; then
    cat > "$out/read_top.ys" <<EOF
read_verilog -lib ${models[*]}
read_verilog -lib $slice_netlist
read_verilog $top_netlist
hierarchy -top pbw_top
write_json $out/pbw_top.json
EOF
    timeout 600 yosys -q -s "$out/read_top.ys" > "$out/read_top.log" 2>&1 || fail "reading $top_netlist, see $out/read_top.log"
fi

# Trace the chains
if [ "$level" = slice ]; then
    timeout 600 python3 "$here/netlist.py" chains --json "$out/pbw_slice.json" --top pbw_slice \
        --hold scan_en=1 --chain slice:scan_in:scan_out --include "$out/chains.vh" || fail "chain trace"
else
    chains=()
    for chain in 0 1 2 3 4 5 6 7 8 9; do
        chains+=(--chain "$chain:scan_in[$chain]:scan_out[$chain]")
    done
    timeout 600 python3 "$here/netlist.py" chains --json "$out/pbw_top.json" --top pbw_top \
        --hold scan_en=1 --hold pwr_iso_en=0 --block "$out/pbw_slice.json,pbw_slice,slice:scan_in:scan_out" \
        "${chains[@]}" --include "$out/chains.vh" || fail "chain trace"
fi

# Build and run the bench
sources=("$here/scan_shift_tb.v" "${models[@]}" "$slice_netlist" ${top_netlist:+"$top_netlist"})
defines=()
[ "$level" = top ] && defines=(-DTOP_LEVEL)
echo "scan_shift: building the bench with $simulator"
if [ "$simulator" = icarus ]; then
    timeout 1200 iverilog -g2005 -o "$out/scan_shift.vvp" -I "$out" "${defines[@]}" "${sources[@]}" \
        > "$out/build.log" 2>&1 || fail "bench build, see $out/build.log"
    echo "scan_shift: shifting"
    timeout 3600 stdbuf -oL vvp -n "$out/scan_shift.vvp" 2>&1 | tee "$out/simulation.log" \
        || fail "the simulation ended abnormally or timed out"
else
    timeout 3600 verilator --binary -j 2 --build-jobs 2 -O1 -Wno-fatal -Wno-lint -Wno-style \
        --top-module scan_shift_tb -Mdir "$out/verilator" -I"$out" "${defines[@]}" "${sources[@]}" \
        > "$out/build.log" 2>&1 || fail "bench build, see $out/build.log"
    echo "scan_shift: shifting"
    timeout 3600 "$out/verilator/Vscan_shift_tb" 2>&1 | tee "$out/simulation.log" \
        || fail "the simulation ended abnormally or timed out"
fi

# Judge the log, which must end in a verdict
grep -q "^scan_shift: FAIL\|SCAN SHIFT FAIL" "$out/simulation.log" && fail "see $out/simulation.log"
grep -q "^SCAN SHIFT PASS$" "$out/simulation.log" || fail "the bench gave no verdict, see $out/simulation.log"
echo "scan_shift: $level level passed"
