#!/bin/bash
set -u

fail() {
    echo "FAIL extra-gatesim: $*"
    exit 1
}

for tool in openroad yosys verilator python3 timeout awk; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${GATESIM_DB:-}" ] || fail "GATESIM_DB is not set"
[ -n "${GATESIM_OUT:-}" ] || fail "GATESIM_OUT is not set"
[ -f "$GATESIM_DB" ] || fail "$GATESIM_DB does not exist"
sram_models=
for file in ${KIT_MODELS:-}; do
    case $file in
        */sg13g2_sram/*) sram_models="$sram_models $file" ;;
    esac
done
[ -n "$sram_models" ] || fail "KIT_MODELS names no SRAM model"
config=${GATESIM_CONFIG:-signoff/lena_adm.toml}
benches=${GATESIM_BENCHES:-lena_adm_aps_tb lena_adm_port_tb}
jobs=${GATESIM_JOBS:-4}
run_seconds=${GATESIM_SECONDS:-600}
case=${GATESIM_CASE:-}
for file in $sram_models tests/verilator_cells.sv "$config" $case; do
    [ -f "$file" ] || fail "$file does not exist"
done
out=$GATESIM_OUT
rm -rf "$out"
mkdir -p "$out/runs"
trap 'kill $(jobs -p) 2> /dev/null' EXIT

# netlist and cell models
GATESIM_DB=$GATESIM_DB GATESIM_OUT=$out GATESIM_CASE=$case \
    openroad -no_init -threads "$THREADS" -exit scripts/gatesim_netlist.tcl > "$out/netlist.log" 2>&1 \
    || { grep -v "^OpenROAD\|^Features\|^This program\|^Components\|^\[INFO ORD" "$out/netlist.log" | tail -5;
         fail "no netlist from $GATESIM_DB"; }
grep "^case \|^netlist " "$out/netlist.log"

# benches and runs as the sign-off lists them
python3 - "$config" $benches > "$out/runs.txt" << 'EOF' || fail "could not read the benches from $config"
import sys
import tomllib

with open(sys.argv[1], "rb") as channel:
    config = tomllib.load(channel)
for top in sys.argv[2:]:
    found = [bench for bench in config.get("extra_bench", []) if bench["top"] == top]
    if len(found) != 1 or not found[0].get("plusargs"):
        sys.exit(f"{sys.argv[1]} has no single extra_bench {top} with runs")
    bench = found[0]
    defines = " ".join("-D" + define for define in bench.get("defines", []))
    print("\t".join(["bench", top, bench.get("timescale", "1ns/1ps"), " ".join(bench["files"]), defines]))
    for plusargs in bench["plusargs"]:
        names = [word[6:] for word in plusargs.split() if word.startswith("+test=")]
        print("\t".join(["run", top, names[0] if names else "_".join(plusargs.split()), plusargs]))
EOF

# Icarus cannot compile either bench, so both are built with Verilator, side by side with half the jobs each. The
# kit's cell and pad models do not work there (tests/verilator_cells.sv), which is why gatesim_netlist.tcl writes its
# own.
build() {
    local top=$1 timescale=$2 files=$3 defines=$4
    verilator --binary --timing --timescale "$timescale" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -DFUNCTIONAL $defines --x-initial unique --x-assign unique \
        --Mdir "$out/$top" --prefix Vbench --top-module $top -o bench \
        -j $(( jobs > 1 ? jobs / 2 : 1 )) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
        tests/verilator_cells.sv "$out/cells.v" $sram_models "$out/netlist.v" $files \
        > "$out/$top.build.log" 2>&1
    echo $? > "$out/$top.build.rc"
}

while IFS=$'\t' read kind top timescale files defines; do
    if [ "$kind" = bench ]; then
        build "$top" "$timescale" "$files" "$defines" &
    fi
done < "$out/runs.txt"
wait
for top in $benches; do
    if [ "$(cat "$out/$top.build.rc")" != 0 ] || [ ! -x "$out/$top/bench" ]; then
        grep -m5 "%Error" "$out/$top.build.log"
        echo "$top: build failed, see $out/$top.build.log"
    fi
done

# Flops start from random values, so that the reset, not the simulator, has to clear them.
run_one() {
    local top=$1 name=$2 plusargs=$3 log=$out/runs/$1.$2
    local start=$(date +%s.%N)
    timeout $run_seconds "$out/$top/bench" +verilator+seed+1 +verilator+rand+reset+2 $plusargs > $log.log 2>&1
    echo "$? $start $(date +%s.%N)" > $log.rc
}

runs=()
while IFS=$'\t' read kind top name plusargs; do
    [ "$kind" = run ] || continue
    runs+=("$top $name")
    [ -x "$out/$top/bench" ] || continue
    while [ $(jobs -rp | wc -l) -ge $jobs ]; do
        wait -n
    done
    run_one "$top" "$name" "$plusargs" &
done < "$out/runs.txt"
wait

# a run passes on BENCH PASS as its last line, Verilator's own closing lines aside
failed=0
for run in "${runs[@]}"; do
    read top name <<< "$run"
    log=$out/runs/$top.$name
    status=none
    start=0
    end=0
    [ -f $log.rc ] && read status start end < $log.rc
    touch $log.log
    label=$(awk -v top=$top -v name=$name -v start=$start -v end=$end \
        'BEGIN { printf "%-16s %-18s %6.1f s", top, name, end - start }')
    problem=$(grep -m1 "%Error\|%Fatal" $log.log)
    last=$(grep -v "^- \|^ *$" $log.log | tail -1)
    if [ ! -x "$out/$top/bench" ]; then
        problem="not run, the bench did not build"
    elif [ "$status" = none ]; then
        problem="no result"
    elif [ "$status" = 124 ]; then
        problem="timed out after $run_seconds s"
    elif [ -n "$problem" ]; then
        true
    elif [ "$last" = "BENCH FAIL" ]; then
        problem="BENCH FAIL, first: $(grep -m1 "^FAIL \|^MISMATCH \|^BENCH ERROR " $log.log)"
    elif [ "$last" != "BENCH PASS" ]; then
        problem="no verdict, last line: ${last:-none}"
    elif [ "$status" != 0 ]; then
        problem="stopped with status $status"
    fi
    if [ -n "$problem" ]; then
        echo "FAIL $label  $problem"
        failed=$((failed + 1))
    else
        echo "PASS $label"
    fi
done

echo "FIGURE extra_gatesim_runs ${#runs[@]}"
echo "FIGURE extra_gatesim_failed $failed"
[ ${#runs[@]} -gt 0 ] || fail "no runs found in $config"
[ $failed -eq 0 ] || fail "$failed of ${#runs[@]} runs failed on $GATESIM_DB, logs in $out/runs"
echo "PASS extra-gatesim: ${#runs[@]} runs on the netlist of $GATESIM_DB"
