#!/usr/bin/env bash
# Slice power-cycle simulation

# Usage, from the project root:
#   scripts/gatesim/power_cycle.sh OUT SLICE_NETLIST TOP_NETLIST [SEED]
set -uo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"

fail() {
    echo "power_cycle: FAIL $*"
    echo "POWER CYCLE FAIL"
    exit 1
}

# Read the arguments
out="${1:-}"
slice_netlist="${2:-}"
top_netlist="${3:-}"
seed="${4:-1}"
[ -n "$top_netlist" ] || fail "usage: power_cycle.sh OUT SLICE_NETLIST TOP_NETLIST [SEED]"
for netlist in "$slice_netlist" "$top_netlist"; do
    [ -s "$netlist" ] || fail "netlist $netlist does not exist"
done
for tool in yosys python3 iverilog vvp verilator stdbuf timeout; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
mkdir -p "$out" || fail "cannot create $out"
out="$(cd "$out" && pwd)"
slice_netlist="$(realpath "$slice_netlist")"
top_netlist="$(realpath "$top_netlist")"
rm -f "$out"/*.vh "$out"/*.hex "$out"/simulation.log
echo "power_cycle: results in $out"

# Build the cell models
echo "power_cycle: writing cell models from Liberty"
GATESIM_CELLS="$out/cells.v" timeout 600 yosys -q -c "$here/cell_models.tcl" > "$out/cells.log" 2>&1 \
    || fail "cell models, see $out/cells.log"
models=("$out/cells.v" "$here/clock_gate.v" "$root/models/fakeregfile_64x64.v" "$root/models/fakeregfile_128x64.v")

# List the registers, watched inputs and slice outputs
echo "power_cycle: reading the netlists"
cat > "$out/read.ys" <<EOF
read_verilog -lib ${models[*]}
read_verilog $slice_netlist
hierarchy -top pbw_slice
write_json $out/pbw_slice.json
design -reset
read_verilog -lib ${models[*]}
read_verilog -lib $slice_netlist
read_verilog $top_netlist
hierarchy -top pbw_top
write_json $out/pbw_top.json
EOF
timeout 600 yosys -q -s "$out/read.ys" > "$out/read.log" 2>&1 || fail "reading the netlists, see $out/read.log"
timeout 600 python3 "$here/netlist.py" registers --json "$out/pbw_top.json" --top pbw_top \
    --block "$out/pbw_slice.json,pbw_slice" --output "$out" || fail "register lists"

# Draw the stimulus and the expected lists with the reference model, which only Verilator compiles
echo "power_cycle: running the reference model, seed $seed"
timeout 1200 verilator --binary -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module power_cycle_stimulus -Mdir "$out/model" \
    "$root/tb/pbw_model.sv" "$here/power_cycle_stimulus.sv" > "$out/model.log" 2>&1 \
    || fail "reference model build, see $out/model.log"
timeout 600 "$out/model/Vpower_cycle_stimulus" +out="$out" +seed="$seed" 2>&1 | tee -a "$out/model.log" \
    || fail "reference model run, see $out/model.log"
for file in sizes.hex stimulus.hex expected_counts.hex expected_blocks.hex; do
    [ -s "$out/$file" ] || fail "the reference model wrote no $file"
done

# Build and run the bench in four-state simulation
echo "power_cycle: building the bench"
timeout 1800 iverilog -g2005 -o "$out/power_cycle.vvp" -I "$out" \
    "$here/power_cycle_tb.v" "${models[@]}" "$slice_netlist" "$top_netlist" \
    > "$out/build.log" 2>&1 || fail "bench build, see $out/build.log"
echo "power_cycle: simulating"
(cd "$out" && timeout 5400 stdbuf -oL vvp -n power_cycle.vvp +seed="$seed") 2>&1 | tee "$out/simulation.log" \
    || fail "the simulation ended abnormally or timed out"

# Judge the log, which must end in a verdict
grep -q "^power_cycle: FAIL\|POWER CYCLE FAIL" "$out/simulation.log" && fail "see $out/simulation.log"
grep -q "^POWER CYCLE PASS$" "$out/simulation.log" || fail "the bench gave no verdict, see $out/simulation.log"
echo "power_cycle: passed"
