#!/usr/bin/env bash
# Slice power-cycle simulation

# Usage, from the project root:
#   scripts/gatesim/power_cycle.sh OUT SLICE_NETLIST TOP_NETLIST [SEED]
set -uo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
scenarios="${POWER_CYCLE_SCENARIOS:-pass_done ring_traffic short_off}"
scenario_timeout=1500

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
for tool in yosys python3 iverilog vvp verilator stdbuf timeout sha256sum git; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -n "$scenarios" ] || fail "no scenario to run"
mkdir -p "$out" || fail "cannot create $out"
out="$(cd "$out" && pwd)"
slice_netlist="$(realpath "$slice_netlist")"
top_netlist="$(realpath "$top_netlist")"
rm -rf "$out"/*.vh "$out"/*.hex "$out"/summary.log
for scenario in $scenarios; do
    rm -rf "${out:?}/$scenario"
done
echo "power_cycle: results in $out"

# Record what is simulated
commit="$(git -C "$root" rev-parse --short HEAD 2>/dev/null)" || fail "cannot read the commit of $root"
[ -z "$(git -C "$root" status --porcelain -- rtl models tb scripts/gatesim)" ] || commit="$commit with local changes"
{
    echo "commit $commit"
    sha256sum "$slice_netlist" "$top_netlist"
} > "$out/inputs.log" || fail "cannot checksum the netlists"
sed 's/^/power_cycle: /' "$out/inputs.log"

# Build the cell models
echo "power_cycle: writing cell models from Liberty"
GATESIM_CELLS="$out/cells.v" timeout 600 yosys -q -c "$here/cell_models.tcl" > "$out/cells.log" 2>&1 \
    || fail "cell models, see $out/cells.log"
models=("$out/cells.v" "$here/clock_gate.v" "$root/models/fakeregfile_64x64.v" "$root/models/fakeregfile_128x64.v")

# List the registers, watched pins, slice pins and slice outputs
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
timeout 600 python3 "$here/power_cycle_watch.py" --json "$out/pbw_top.json" --top pbw_top \
    --block pbw_slice --block-json "$out/pbw_slice.json" --output "$out" || fail "watch lists"

# Draw the stimulus and the expected lists with the reference model, which only Verilator compiles
echo "power_cycle: running the reference model, seed $seed"
timeout 1200 verilator --binary -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module power_cycle_stimulus -Mdir "$out/model" \
    "$root/tb/pbw_model.sv" "$here/power_cycle_stimulus.sv" > "$out/model.log" 2>&1 \
    || fail "reference model build, see $out/model.log"
timeout 600 "$out/model/Vpower_cycle_stimulus" +out="$out" +seed="$seed" 2>&1 | tee -a "$out/model.log" \
    || fail "reference model run, see $out/model.log"
hex_files=(sizes.hex stimulus.hex expected_counts.hex expected_blocks.hex)
for file in "${hex_files[@]}"; do
    [ -s "$out/$file" ] || fail "the reference model wrote no $file"
done

# Build the bench once for every scenario
echo "power_cycle: building the bench"
timeout 1500 iverilog -g2005 -o "$out/power_cycle.vvp" -I "$out" \
    "$here/power_cycle_tb.v" "${models[@]}" "$slice_netlist" "$top_netlist" \
    > "$out/build.log" 2>&1 || fail "bench build, see $out/build.log"

# Run two scenarios at a time, each single-threaded in its own folder
pids=()
trap 'for pid in "${pids[@]}"; do kill "$pid" 2>/dev/null; done' EXIT
run_scenario() {
    local scenario="$1"
    mkdir -p "$out/$scenario" || return 1
    for file in "${hex_files[@]}"; do
        ln -sf "../$file" "$out/$scenario/$file" || return 1
    done
    cd "$out/$scenario" || return 1
    timeout "$scenario_timeout" stdbuf -oL vvp -n ../power_cycle.vvp +seed="$seed" +scenario="$scenario" 2>&1 \
        | tee simulation.log | sed -u "s/^/$scenario: /"
    echo "${PIPESTATUS[0]}" > status
}

echo "power_cycle: simulating scenarios $scenarios"
running=0
for scenario in $scenarios; do
    if [ "$running" -ge 2 ]; then
        wait "${pids[0]}"
        pids=("${pids[@]:1}")
        running=$((running - 1))
    fi
    run_scenario "$scenario" &
    pids+=("$!")
    running=$((running + 1))
done
for pid in "${pids[@]}"; do
    wait "$pid"
done
pids=()

# Judge every log, which must end in a verdict with its figures
verdict=PASS
{
    printf "%-14s %8s %6s %6s %7s %8s %6s %6s %7s %s\n" scenario isolated cells pins outputs unknowns beats after cycles verdict
    for scenario in $scenarios; do
        log="$out/$scenario/simulation.log"
        status="$(cat "$out/$scenario/status" 2>/dev/null || echo missing)"
        result="$(grep "^RESULT scenario=$scenario " "$log" 2>/dev/null | tail -1)"
        field() { echo "$result" | grep -o " $1=[0-9]*$\| $1=[0-9]* " | tr -d ' ' | cut -d= -f2; }
        parsed=yes
        for key in isolated cells pins outputs unknowns beats after cycles failures; do
            [ -n "$(field "$key")" ] || parsed=no
        done
        line="FAIL"
        if [ "$status" = 124 ]; then
            line="FAIL (timed out after $scenario_timeout s)"
        elif [ "$status" != 0 ]; then
            line="FAIL (simulator exit $status)"
        elif [ -z "$result" ]; then
            line="FAIL (no result line)"
        elif [ "$parsed" = no ]; then
            line="FAIL (unreadable result line)"
        elif grep -q "^power_cycle: FAIL" "$log" || [ "$(field failures)" != 0 ]; then
            line="FAIL (failed checks: $(grep -c '^power_cycle: FAIL' "$log"))"
        elif [ "$(field unknowns)" != 0 ] || [ "$(field isolated)" = 0 ] || [ "$(field after)" = 0 ]; then
            line="FAIL (unknowns, no isolated cycle or no beat after power-up)"
        elif grep -q "^POWER CYCLE PASS $scenario$" "$log"; then
            line="PASS"
        fi
        printf "%-14s %8s %6s %6s %7s %8s %6s %6s %7s %s\n" "$scenario" "$(field isolated)" "$(field cells)" \
            "$(field pins)" "$(field outputs)" "$(field unknowns)" "$(field beats)" "$(field after)" "$(field cycles)" "$line"
        [ "$line" = PASS ] || verdict=FAIL
    done
} > "$out/summary.log"
sed 's/^/power_cycle: /' "$out/summary.log"
grep -q " FAIL" "$out/summary.log" && verdict=FAIL
echo "POWER CYCLE $verdict"
[ "$verdict" = PASS ]
