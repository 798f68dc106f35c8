#!/bin/bash
set -u

fail() {
    echo "FAIL idle-power: $*"
    exit 1
}

for tool in openroad iverilog vvp sed timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for model in $KIT_MODELS; do
    [ -f "$model" ] || fail "kit model $model does not exist"
done
[ -f "$POWER_DB" ] || fail "$POWER_DB does not exist"
[ -n "${CORE_PERIOD:-}" ] || fail "CORE_PERIOD is not set"
if [ build/flow/synth.v -nt "$POWER_DB" ]; then
    fail "$POWER_DB is older than build/flow/synth.v"
fi
case=${POWER_CASE:-}
cycles=${POWER_CYCLES:-3000}
out=$POWER_OUT
rm -rf "$out"
mkdir -p "$out"

openroad -no_init -threads "$THREADS" -exit scripts/power_netlist.tcl > "$out/netlist.log" 2>&1 \
    || { tail -5 "$out/netlist.log"; fail "no netlist from $POWER_DB"; }

# the SRAM model's behavioural core is selected by FUNCTIONAL
tops="-s idle_power_tb"
[ -n "$case" ] && tops="$tops -s idle_power_case"
iverilog -g2012 -DFUNCTIONAL $tops -o "$out/bench.vvp" tests/idle_power_tb.sv $case "$out/netlist.v" $KIT_MODELS \
    > "$out/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$out/compile.log" | head -20; fail "compile failed"; }

# both states at once, each from reset, and neither left running if the other fails
declare -A simulation
trap 'kill $(jobs -p) 2> /dev/null' EXIT
for state in load idle; do
    timeout 1800 vvp -n "$out/bench.vvp" +state=$state +vcd="$out/$state.raw.vcd" +cycles=$cycles \
        +period_ns=$CORE_PERIOD \
        > "$out/$state.log" 2>&1 &
    simulation[$state]=$!
done
for state in load idle; do
    wait ${simulation[$state]}
    status=$?
    [ $status -eq 124 ] && fail "$state simulation timed out"
    grep -v "^VCD info" "$out/$state.log" | sed "s/^/$state: /"
    [ $status -eq 0 ] || fail "$state simulation stopped with status $status"
    grep -q "^RESULT PASS" "$out/$state.log" || fail "$state simulation did not reach its state"

    # OpenSTA reads brackets in a VCD scope as a bus index, so those in the flat instance names are escaped
    sed -E '/^\$scope module/ { s/\[/\\[/g; s/\]/\\]/g }' "$out/$state.raw.vcd" > "$out/$state.vcd" \
        || fail "could not rewrite $state.raw.vcd"
    rm -f "$out/$state.raw.vcd"
done

SIGNOFF_MODE=func timeout 1800 openroad -no_init -threads "$THREADS" -exit scripts/idle_power.tcl 2>&1 \
    | grep -v "STA-1453" | tee "$out/power.log"
if ! grep -q "^PASS idle-power" "$out/power.log"; then
    grep -q "^FAIL" "$out/power.log" || fail "power analysis stopped"
    exit 1
fi
