#!/bin/sh
# Splice of two routed nets into a small patched DEF, which must give
# expected.def, then broken inputs, each of which must stop the splice with
# its own message
set -e
case_dir=tests/cases/eco_splice
out=build/tests/eco_splice
rm -rf $out
mkdir -p $out

python3 flow/eco_splice.py $case_dir/patched.def $case_dir/routed.def $case_dir/nets.txt $out/good.def
cmp $case_dir/expected.def $out/good.def || { echo "eco_splice: the spliced DEF differs from expected.def"; exit 1; }

expect_failure() {
  name=$1 routed=$2 nets=$3 message=$4 patched=${5:-$case_dir/patched.def}
  if python3 flow/eco_splice.py $patched $routed $nets $out/$name.def > $out/$name.log 2>&1; then
    echo "eco_splice took the broken input $name"
    exit 1
  fi
  grep -q "$message" $out/$name.log || { echo "eco_splice stopped on $name without '$message':"; cat $out/$name.log; exit 1; }
  echo "$name: $(cat $out/$name.log)"
}

printf 'n1\nn2\nn3\n' > $out/unrouted.txt
expect_failure unrouted $case_dir/routed.def $out/unrouted.txt "n3: not in $case_dir/routed.def"

printf 'n1\nn9\n' > $out/unknown.txt
sed 's/- n2 /- n9 /' $case_dir/routed.def > $out/unknown_routed.def
expect_failure unknown $out/unknown_routed.def $out/unknown.txt "n9: not in $case_dir/patched.def"

printf 'n1\n' > $out/unlisted.txt
expect_failure unlisted $case_dir/routed.def $out/unlisted.txt "n2: not listed, but its wiring would change"

sed 's/- n1 ( u3 A ) ( u1 Y )/- n1 ( u3 A ) ( u1 Y ) ( u2 A )/' $case_dir/routed.def > $out/reconnected.def
expect_failure reconnected $out/reconnected.def $case_dir/nets.txt "n1: its connections differ"

sed 's/RECT V2 ( -45 -9 ) ( -27 9 ) ;/RECT V2 ( -45 -9 ) ( -27 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) ;/' $case_dir/routed.def > $out/via.def
expect_failure via $out/via.def $case_dir/nets.txt "via via23_pair is not defined the same way"

# DEF text that the entry reader must refuse
sed 's/^NETS 3 ;/NETS 4 ;/' $case_dir/patched.def > $out/count.def
expect_failure count $case_dir/routed.def $case_dir/nets.txt "3 entries where the section declares 4" $out/count.def
sed 's/- n3 /- n1 /' $case_dir/patched.def > $out/twice.def
expect_failure twice $case_dir/routed.def $case_dir/nets.txt "entry n1 appears twice" $out/twice.def
sed 's/+ USE SIGNAL ;/+ USE SIGNAL/' $case_dir/patched.def > $out/semicolon.def
expect_failure semicolon $case_dir/routed.def $case_dir/nets.txt "entry n2 does not end with ';'" $out/semicolon.def
sed '/^END NETS/d' $case_dir/patched.def > $out/end.def
expect_failure end $case_dir/routed.def $case_dir/nets.txt "section NETS has no END" $out/end.def
sed '/^NETS/,/^END NETS/d' $case_dir/patched.def > $out/nonets.def
expect_failure nonets $case_dir/routed.def $case_dir/nets.txt "has no NETS section" $out/nonets.def

echo "eco_splice: good splice equals expected.def, each broken input caught"
