#!/bin/bash
set -u

out=$1
patch=${2:-}
jobs=${RANGE_ASSERT_JOBS:-4}
run_seconds=${RANGE_ASSERT_SECONDS:-120}
fast_periods="6p430 6p432 6p500"

fail() {
    echo "FAIL range-assert: $*"
    exit 1
}

for tool in verilator python3 patch jq make timeout awk; do
    command -v $tool > /dev/null || fail "$tool not found"
done
sram_models=
for file in ${KIT_MODELS:-}; do
    case $file in
        */sg13g2_sram/*) sram_models="$sram_models $file" ;;
    esac
done
[ -n "$sram_models" ] || fail "KIT_MODELS names no SRAM model"
for file in $sram_models tests/verilator_cells.sv tb/lena_adm_tb.sv $patch; do
    [ -f "$file" ] || fail "$file does not exist"
done
rm -rf "$out"
mkdir -p "$out/runs"

python3 scripts/rtl_copy.py --keep-assertions design.json "$out/rtl" $patch > "$out/copy.log" 2>&1 \
    || { cat "$out/copy.log"; fail "could not copy the RTL"; }
[ -n "$patch" ] && echo "range-assert: RTL patched with $patch"

# bench build of the sign-off, with assertions on
period=$(jq -r '.clocks[] | select(.port == "clk") | .period_ns' design.json)
defines=$(jq -r '.bench.defines[] | "-D" + .' design.json)
verilator --binary --timing --assert --timescale "$(jq -r '.bench.timescale' design.json)" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= $defines --x-initial unique --x-assign unique \
    --Mdir "$out/obj" --prefix Vbench --top-module "$(jq -r '.bench.top' design.json)" -o bench \
    -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
    -Itb -I"$out/rtl/rtl" tests/verilator_cells.sv $sram_models $(cat "$out/rtl/files.txt") tb/lena_adm_tb.sv \
    > "$out/build.log" 2>&1 || { grep "%Error" "$out/build.log" | head -20; fail "build failed, see $out/build.log"; }
[ -x "$out/obj/bench" ] || fail "the build left no bench"

# locked runs at the standard grade, range cases at the fast grade and around it
runs=()
for plusarg in $(jq -r '.bench.plusargs[]' design.json); do
    runs+=("${plusarg#+test=} $period")
done
for grade in $fast_periods; do
    for file in tests/cases/range/*_$grade.hex; do
        [ -f "$file" ] || continue
        name=$(basename "$file" .hex)
        runs+=("range/$name ${grade/p/.}")
    done
done
[ ${#runs[@]} -gt 12 ] || fail "only ${#runs[@]} runs found"

run_one() {
    local test=$1 period=$2 log=$out/runs/${1//\//_}_$2
    local start=$(date +%s.%N)
    timeout $run_seconds "$out/obj/bench" +verilator+seed+1 +test=$test +period_ns=$period > $log.log 2>&1
    echo "$? $start $(date +%s.%N)" > $log.rc
}

for run in "${runs[@]}"; do
    while [ $(jobs -rp | wc -l) -ge $jobs ]; do
        wait -n
    done
    run_one $run &
done
wait

# a run passes on BENCH PASS as its last line, Verilator's own closing lines aside
failed=0
for run in "${runs[@]}"; do
    read test period <<< "$run"
    log=$out/runs/${test//\//_}_$period
    status=none
    start=0
    end=0
    [ -f $log.rc ] && read status start end < $log.rc
    touch $log.log
    label=$(awk -v test=$test -v period=$period -v start=$start -v end=$end \
        'BEGIN { printf "%-28s %s ns %5.1f s", test, period, end - start }')
    problem=$(grep -m1 "Assertion failed\|%Error\|%Fatal" $log.log)
    last=$(grep -v "^- \|^ *$" $log.log | tail -1)
    if [ "$status" = none ]; then
        problem="no result"
    elif [ "$status" = 124 ]; then
        problem="timed out after $run_seconds s"
    elif [ -z "$problem" ] && [ "$last" != "BENCH PASS" ]; then
        problem="last line: ${last:-none}"
    elif [ -z "$problem" ] && [ "$status" != 0 ]; then
        problem="stopped with status $status"
    fi
    if [ -n "$problem" ]; then
        echo "FAIL $label  $problem"
        failed=$((failed + 1))
    else
        echo "PASS $label"
    fi
done

echo "FIGURE range_assert_runs ${#runs[@]}"
echo "FIGURE range_assert_failed $failed"
[ $failed -eq 0 ] || fail "$failed of ${#runs[@]} runs failed, logs in $out/runs"
echo "PASS range-assert: ${#runs[@]} runs with assertions on"
