#!/bin/bash
set -u

name=$1
bench=$2
out=$3
patch=${4:-}

fail() {
    echo "FAIL $name: $*"
    exit 1
}

[ -n "${CORE_PERIOD:-}" ] || fail "CORE_PERIOD is not set"
for tool in python3 patch iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for file in $KIT_MODELS "$bench" $patch; do
    [ -f "$file" ] || fail "$file does not exist"
done
rm -rf "$out"
mkdir -p "$out"

python3 scripts/rtl_copy.py design.json "$out/rtl" $patch > "$out/copy.log" 2>&1 \
    || { cat "$out/copy.log"; fail "could not copy the RTL"; }
[ -n "$patch" ] && echo "$name: RTL patched with $patch"

# the SRAM model's behavioural core is selected by FUNCTIONAL
top=$(basename "$bench" .sv)
iverilog -g2012 -DFUNCTIONAL -s "$top" -o "$out/$top.vvp" "$bench" $(cat "$out/rtl/files.txt") $KIT_MODELS \
    > "$out/compile.log" 2>&1 || { grep -v "sorry:" "$out/compile.log" | head -20; fail "compile failed"; }

timeout 600 vvp -n "$out/$top.vvp" +period_ns=$CORE_PERIOD > "$out/sim.log" 2>&1
status=$?
grep -v '\$finish called' "$out/sim.log"
[ $status -eq 124 ] && fail "simulation timed out"
[ $status -eq 0 ] || fail "simulation stopped with status $status"
grep -q "^FIGURE" "$out/sim.log" || fail "the simulation printed no figure"
grep -q "^RESULT PASS" "$out/sim.log" || fail "see $out/sim.log"
echo "core clock $CORE_PERIOD ns"
echo "PASS $name"
