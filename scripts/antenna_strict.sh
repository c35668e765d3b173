#!/usr/bin/env bash
# Antenna ratios of a GDS by a stricter copy of the kit's antenna deck, written at run time into the
# work folder. The kit's deck lets a gate pass when any diffusion over 0.16 um2 joins its net, a
# driver's too, even where only a higher metal joins it; the stricter copy counts a gate as
# protected only where such a diode is on the net at each step, and so shows the nets into the
# srams, whose abstract carries no antenna areas, and the nets from the block's input pins.
# usage: scripts/antenna_strict.sh GDS WORK
set -euo pipefail
# KLayout opens the report relative to the layout's folder, so both paths are made absolute, from
# the caller's folder
gds="$(realpath -m "${1:?usage: antenna_strict.sh GDS WORK}")"
work="$(realpath -m "${2:?usage: antenna_strict.sh GDS WORK}")"
cd "$(dirname "$0")/.."
decks="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
mkdir -p "$work"

fail() { echo "antenna strict: $1"; echo "ANTENNA STRICT FAIL"; exit 1; }
for tool in klayout python3 timeout; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -f "$gds" ] || fail "missing $gds"
[ -f "$decks/antenna.drc" ] || fail "missing the kit's antenna deck in $decks"

# the stricter copy: every gate is checked by the rule without a diode, and a net's ratio is zero
# only where a diode lies on the layers joined so far
deck="$work/antenna_strict.drc"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck"
# each edit must have taken, or the copy is the kit's deck and proves nothing
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$decks'"; do
    [ "$(grep -cF "$edit" "$deck")" -eq 1 ] || fail "the kit's antenna deck has changed: no single line with $edit"
done

report="$work/antenna_strict.lyrdb"
rm -f "$report"
status=0
timeout 2h klayout -b -r "$deck" -rd input="$gds" -rd topcell=rudbeckia_eq -rd report="$report" \
    -rd threads=1 > "$work/klayout.log" 2>&1 || status=$?
[ "$status" -eq 0 ] || { tail -5 "$work/klayout.log"; fail "klayout ended with status $status (124 is the time-out)"; }
python3 scripts/antenna_report.py "$report"
