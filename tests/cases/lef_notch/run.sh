#!/bin/sh
# Notch cut on a copy of the hand-off LEF, then on a copy whose first pin
# shape is moved into the notch, which must stop it.
set -e
lef=${1:-build/handoff/base/polar_dec.lef}
out=build/tests/lef_notch
mkdir -p $out

cp "$lef" $out/good.lef
python3 flow/lef_notch.py $out/good.lef flow/settings.tcl > $out/good.log

awk '!done && /^ *RECT / { print "      RECT 200.0 140.0 200.2 140.2 ;"; done = 1; next } { print }' "$lef" > $out/bad.lef
if python3 flow/lef_notch.py $out/bad.lef flow/settings.tcl > $out/bad.log 2>&1; then
  echo "lef_notch cut an abstract with a pin shape in the notch"
  exit 1
fi
grep -q "a pin shape reaches into the notch" $out/bad.log
echo "lef_notch: good LEF cut, pin in the notch caught"
