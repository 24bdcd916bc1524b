#!/bin/sh
# Layer count of a small hand-made ECO, which must pass with only M2 to M4
# and V1 to V3 changed, then broken copies of it, each of which must fail
# with its own message
set -e
case_dir=tests/cases/eco_layers
out=build/tests/eco_layers
rm -rf $out
mkdir -p $out

python3 flow/eco_layers.py $case_dir/base.def $case_dir/eco.def flow/settings.tcl $case_dir/nets.txt > $out/good.log \
  || { cat $out/good.log; echo "eco_layers failed the good ECO"; exit 1; }
grep -q "^masks changed: 6 (V1 M2 V2 M3 V3 M4)" $out/good.log || { cat $out/good.log; echo "eco_layers counted other masks"; exit 1; }

expect_failure() {
  name=$1 message=$2
  if python3 flow/eco_layers.py $case_dir/base.def $out/$name.def flow/settings.tcl $case_dir/nets.txt > $out/$name.log 2>&1; then
    echo "eco_layers passed the broken ECO $name"
    exit 1
  fi
  grep -q "$message" $out/$name.log || { cat $out/$name.log; echo "eco_layers failed $name without '$message'"; exit 1; }
  echo "$name: $(grep "$message" $out/$name.log | head -1)"
}

sed 's/NEW M1 ( 1107 351 ) VIA12 ;/NEW M1 ( 1107 351 ) VIA12\n      NEW M5 ( 936 459 ) ( * 675 )\n      NEW M4 ( 936 567 ) VIA45 ;/' $case_dir/eco.def > $out/m5.def
expect_failure m5 "outside M2 M3 M4 and V1 V2 V3: V4 M5"

sed 's/- u3 INVx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;/- u3 INVx1_ASAP7_75t_R + PLACED ( 1134 270 ) FS ;/' $case_dir/eco.def > $out/moved.def
expect_failure moved "1 cells added, removed, moved, resized or swapped"

sed 's/- u1 INVx1_ASAP7_75t_R /- u1 INVx2_ASAP7_75t_R /' $case_dir/eco.def > $out/resized.def
expect_failure resized "1 cells added, removed, moved, resized or swapped"

sed 's/NEW M1 ( 1107 351 ) VIA12 ;/NEW M1 ( 1152 351 ) VIA12 ;/' $case_dir/eco.def > $out/offpin.def
expect_failure offpin "outside M2 M3 M4 and V1 V2 V3: M1"

sed 's/NEW M5 120 + SHAPE STRIPE ( 1296 0 ) ( 1296 1080 ) ;/NEW M5 120 + SHAPE STRIPE ( 1320 0 ) ( 1320 1080 ) ;/' $case_dir/eco.def > $out/supply.def
expect_failure supply "outside M2 M3 M4 and V1 V2 V3: M5"

sed 's/+ FIXED ( 1416 405 ) N ;/+ FIXED ( 1416 453 ) N ;/' $case_dir/eco.def > $out/pin.def
expect_failure pin "1 pins changed: out"

sed 's/+ ROUTED M2 ( 351 405 ) ( 675 \* )/+ ROUTED M2 ( 351 405 ) ( 639 * )/' $case_dir/eco.def > $out/unlisted.def
expect_failure unlisted "nets outside the list changed wiring: n1"

sed 's/- n1 ( u1 Y ) ( u2 A ) + USE SIGNAL/- n1 ( u1 Y ) + USE SIGNAL/; s/- n3 ( u3 Y ) ( PIN out )/- n3 ( u3 Y ) ( u2 A ) ( PIN out )/' $case_dir/eco.def > $out/repinned.def
expect_failure repinned "nets outside the list changed pins: n1 n3"

sed 's/NEW M2 ( 864 351 ) VIA23/NEW M2 ( 864 351 ) VIA2X/' $case_dir/eco.def > $out/via.def
expect_failure via "outside M2 M3 M4 and V1 V2 V3: unknown via VIA2X"

sed '/^UNITS/d' $case_dir/eco.def > $out/units.def
expect_failure units "gives no UNITS"

echo "eco_layers: good ECO passed, each broken copy caught"
