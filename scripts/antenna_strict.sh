#!/bin/sh
# The kit's antenna deck made strict, run on a GDS, then its verdict (scripts/antenna_report.py).
# The kit's deck counts a gate's whole net as protected once any driver or diode is joined to it, at whatever layer.
# The strict copy counts a layer's metal against a gate until a driver or a diode is joined to the gate through the
# layers up to that one, so it sees the faults at nets into the SRAMs, whose metal and gates lie inside the macros
# and are missed by the router's check. The copy is written at run time into ANTENNA_OUT, and each of its three edits
# must be found there, or the check stops.
#   ANTENNA_GDS   the GDS (build/flow/final.gds)
#   ANTENNA_TOP   its top cell
#   ANTENNA_OUT   a folder for the deck, its log, its report and the verdict
#   THREADS       KLayout's threads
set -eu
gds=${ANTENNA_GDS:?ANTENNA_GDS is not set}
top=${ANTENNA_TOP:?ANTENNA_TOP is not set}
out=${ANTENNA_OUT:?ANTENNA_OUT is not set}
threads=${THREADS:-4}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
here=$(cd "$(dirname "$0")" && pwd)

[ -f "$decks/antenna.drc" ] || { echo "FAIL antenna-strict: no antenna deck in $decks"; exit 1; }
[ -f "$gds" ] || { echo "FAIL antenna-strict: no GDS $gds"; exit 1; }
mkdir -p "$out"
rm -f "$out/antenna.lyrdb" "$out/antenna.log"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
    grep -qF "$edit" "$out/strict.drc" || { echo "FAIL antenna-strict: the deck has changed, no '$edit' in the copy"; exit 1; }
done

start=$(date +%s)
if ! timeout 7200 klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
        -rd threads="$threads" > "$out/antenna.log" 2>&1; then
    tail -5 "$out/antenna.log"
    echo "FAIL antenna-strict: the deck stopped or ran over two hours"
    exit 1
fi
grep -q "Executing rule Ant.i" "$out/antenna.log" || { echo "FAIL antenna-strict: the deck did not reach its last rule"; exit 1; }
echo "strict antenna deck on $gds: $(( $(date +%s) - start )) s, $threads threads"
klayout -b -r "$here/antenna_report.py" -rd report="$out/antenna.lyrdb" -rd gds="$gds" -rd top="$top" \
    -rd rules="$decks/sg13g2_tech_default.json" > "$out/verdict.txt" 2>&1 || status=$?
cat "$out/verdict.txt"
grep -q "^\(PASS\|FAIL\) antenna-strict" "$out/verdict.txt" || { echo "FAIL antenna-strict: the verdict stopped"; exit 1; }
exit ${status:-0}
