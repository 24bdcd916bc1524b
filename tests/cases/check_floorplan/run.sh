#!/bin/sh
# Floorplan check on the placed DEF, then on two copies that must each fail
# on one check alone: llr_valid moved to the south edge (move_pin.py), and
# the die two rows taller than the frozen outline (grow_die.py).
set -e
good=${1:-build/polar_dec/results/placed.def}
out=build/tests/check_floorplan
mkdir -p $out

python3 flow/check_floorplan.py "$good" flow/settings.tcl > $out/good.log
python3 tests/cases/check_floorplan/move_pin.py "$good" $out/bad_pin.def
python3 tests/cases/check_floorplan/grow_die.py "$good" $out/bad_die.def

if python3 flow/check_floorplan.py $out/bad_pin.def flow/settings.tcl > $out/bad_pin.log; then
  echo "check_floorplan passed a DEF with llr_valid on the south edge"
  exit 1
fi
grep -q "^FAIL pin_sides: .*llr_valid (wants notch" $out/bad_pin.log
test "$(grep -c '^FAIL' $out/bad_pin.log)" -eq 1
grep "^FAIL" $out/bad_pin.log

if python3 flow/check_floorplan.py $out/bad_die.def flow/settings.tcl > $out/bad_die.log; then
  echo "check_floorplan passed a DEF with a die taller than the frozen outline"
  exit 1
fi
grep -q "^FAIL outline: " $out/bad_die.log
test "$(grep -c '^FAIL' $out/bad_die.log)" -eq 1
grep "^FAIL" $out/bad_die.log
echo "check_floorplan: good DEF passed, moved pin and grown die caught"
