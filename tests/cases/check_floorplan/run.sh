#!/bin/sh
# Floorplan check on the placed DEF, then on three copies that must each fail
# on one check alone: llr_valid moved to the south edge (move_pin.py), the
# die two rows taller than the frozen outline (grow_die.py), and one spare
# gate input off its tie (untie_spare.py).
set -e
good=${1:-build/polar_dec/results/placed.def}
out=build/tests/check_floorplan
mkdir -p $out

python3 flow/check_floorplan.py "$good" flow/settings.tcl > $out/good.log
python3 tests/cases/check_floorplan/move_pin.py "$good" $out/bad_pin.def
python3 tests/cases/check_floorplan/grow_die.py "$good" $out/bad_die.def
python3 tests/cases/check_floorplan/untie_spare.py "$good" $out/bad_spare.def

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
if python3 flow/check_floorplan.py $out/bad_spare.def flow/settings.tcl > $out/bad_spare.log; then
  echo "check_floorplan passed a DEF with a spare input off its tie"
  exit 1
fi
grep -q "^FAIL spares: .*not tied" $out/bad_spare.log
test "$(grep -c '^FAIL' $out/bad_spare.log)" -eq 1
grep "^FAIL" $out/bad_spare.log
echo "check_floorplan: good DEF passed, moved pin, grown die and untied spare caught"
