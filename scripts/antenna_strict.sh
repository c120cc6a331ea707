#!/usr/bin/env bash
# Stricter antenna check of a GDS: the kit's antenna deck, changed so that a
# protection diode counts on a gate's net only from the metal step at which
# the wires below it already join the diode to the gate. The kit's deck
# counts a diode that only a higher metal joins, so it passes a gate whose
# lower metal is charged before the diode is connected.
#
#   scripts/antenna_strict.sh GDS TOPCELL OUT
#
# OUT gets strict.drc, klayout.log, antenna.lyrdb and antenna.txt. The
# result is scripts/antenna_report.py's.
set -euo pipefail

if (($# != 3)); then
  echo "usage: $0 GDS TOPCELL OUT" >&2
  exit 2
fi
gds=$1
topcell=$2
out=$3
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=$deck_dir/antenna.drc

if [ ! -f "$gds" ]; then
  echo "FAIL antenna: no GDS $gds"
  exit 1
fi
if [ ! -f "$kit_deck" ]; then
  echo "FAIL antenna: no kit deck $kit_deck"
  exit 1
fi
mkdir -p "$out"
# KLayout takes a relative report path from the layout's folder.
out=$(realpath "$out")
gds=$(realpath "$gds")
rm -f "$out/antenna.lyrdb" "$out/antenna.txt"

# DECK
# 1. The diode flag is 0 on every net, so the rules without a diode apply.
# 2. Each metal and via step's ratio is 0 on a net where that step's wires
#    already join a diode over 0.16 um2, the kit's smallest diode.
# 3. The deck's own folder is named, since the copy lies elsewhere.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
  -e 's/{ var =>/{ "d" => diode, var =>/' \
  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
  "$kit_deck" >"$out/strict.drc"

# Each edit must be made exactly once, or the kit's deck has changed and the
# copy means something else.
expect_once() {
  local count
  count=$(grep -cF -- "$1" "$out/strict.drc" || true)
  if [ "$count" != 1 ]; then
    echo "FAIL antenna: the deck's edit '$1' was made $count times, not once"
    exit 1
  fi
}
expect_once "put('has_diode', 0)"
expect_once '{ "d" => diode, var =>'
expect_once 'area(d) > 0.16 ? 0 : area(#{var})'
expect_once "script_dir = '$deck_dir'"

# RUN
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" \
  -rd report="$out/antenna.lyrdb" >"$out/klayout.log" 2>&1; then
  echo "FAIL antenna: klayout stopped, see $out/klayout.log"
  exit 1
fi
# KLayout can end with status 0 after an error in the deck or on writing.
if grep -q '^ERROR' "$out/klayout.log"; then
  echo "FAIL antenna: $(grep -m1 '^ERROR' "$out/klayout.log")"
  exit 1
fi

python3 "$(dirname "$0")/antenna_report.py" "$out/antenna.lyrdb" | tee "$out/antenna.txt"
exit "${PIPESTATUS[0]}"
