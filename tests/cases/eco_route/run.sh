#!/bin/sh
# Metal-only ECO on a copy of the routed base: the pins of moves.txt go to
# other nets nearby, the changed nets are routed, spliced, counted by layer,
# read back and streamed to GDS. Then broken inputs, each of which must stop
# the routing script or the read-back check.
set -e
pnr=$1
base=${2:-build/polar_dec/results/6_final.def}
case_dir=tests/cases/eco_route
out=build/tests/eco_route
rm -rf $out
mkdir -p $out/final
export FLOW_DIR=$(pwd)/flow

route() {
  ECO_DEF_IN=$1 ECO_NETS=$2 ECO_DEF_OUT=$out/$3_routed.def ECO_REPORT=$out/$3.rpt $pnr flow/eco_route.tcl > $out/$3.log 2>&1
}

python3 $case_dir/rewire.py $base $case_dir/moves.txt $out/patched.def $out/nets.txt
route $out/patched.def $out/nets.txt eco || { cat $out/eco.rpt; tail -5 $out/eco.log; exit 1; }
grep "^router violations" $out/eco.rpt
python3 flow/eco_splice.py $out/patched.def $out/eco_routed.def $out/nets.txt $out/final/final.def
python3 flow/eco_layers.py $base $out/final/final.def flow/settings.tcl $out/nets.txt > $out/layers.txt \
  || { cat $out/layers.txt; exit 1; }
grep "^masks changed\|^PASS" $out/layers.txt
ECO_DEF=$out/final/final.def ECO_NETS=$out/nets.txt $pnr flow/eco_check.tcl > $out/check.log 2>&1 \
  || { grep "^FAIL" $out/check.log; tail -3 $out/check.log; exit 1; }
grep "^eco_check" $out/check.log
${PYTHON_EXE:-python3} flow/merge_gds.py $out/final/final.def $out/final.gds flow/settings.tcl > $out/merge_gds.log 2>&1 \
  || { tail -5 $out/merge_gds.log; exit 1; }
grep "^merge_gds" $out/merge_gds.log

expect_failure() {
  name=$1 def=$2 message=$3
  if route $def $out/$name.txt $name; then
    echo "eco_route passed the broken input $name"
    exit 1
  fi
  grep -q "^FAIL .*$message" $out/$name.rpt || { cat $out/$name.rpt; tail -5 $out/$name.log; exit 1; }
  echo "$name: $(grep "^FAIL .*$message" $out/$name.rpt | head -1)"
}

echo no_such_net > $out/unknown.txt
expect_failure unknown $base "no_such_net: no such net"
echo VSS > $out/supply.txt
expect_failure supply $base "VSS: a supply or special net"
: > $out/empty.txt
expect_failure empty $base "no net to route"

# core_rst_n reaches its pin on M5, so its old wiring is outside the ECO
# layers, and without that wiring the router must climb to M5 again
echo core_rst_n > $out/pin_m5.txt
expect_failure pin_m5 $base "core_rst_n: its old wiring on M5 V4 would come off"
python3 - $base $out/bare.def <<'EOF'
import sys
text = open(sys.argv[1]).read()
start = text.index("    - core_rst_n ( PIN core_rst_n )")
end = text.index(";", start)
entry = text[start:end]
open(sys.argv[2], "w").write(text[:start] + entry[:entry.index("\n      + ROUTED")] + " " + text[end:])
EOF
echo core_rst_n > $out/bare.txt
expect_failure bare $out/bare.def "core_rst_n: wiring on M5"

# A moved pin whose old net is left off the list keeps that net's via on it
head -1 $case_dir/moves.txt > $out/stale_moves.txt
python3 $case_dir/rewire.py $base $out/stale_moves.txt $out/stale.def $out/stale_all.txt
tail -1 $out/stale_all.txt > $out/stale.txt
expect_failure stale $out/stale.def "router violations"

# A patch after a via, which the wire reader does not decode, must stop it
python3 - $base $out/via_patch.def <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
nets = text.index("\nNETS ")
via = re.compile(r" VIA23\n").search(text, nets)
open(sys.argv[2], "w").write(text[:via.start()] + " VIA23 RECT ( -20 -9 20 9 )" + text[via.start() + 6:])
EOF
head -1 $out/nets.txt > $out/via_patch.txt
if route $out/via_patch.def $out/via_patch.txt via_patch; then
  echo "eco_route read a patch after a via"
  exit 1
fi
grep -o "patch at opcode .* does not follow a path start" $out/via_patch.log

expect_check_failure() {
  name=$1 def=$2 nets=$3 message=$4
  if ECO_DEF=$def ECO_NETS=$nets $pnr flow/eco_check.tcl > $out/$name.log 2>&1; then
    echo "eco_check passed the broken input $name"
    exit 1
  fi
  grep -q "^FAIL .*$message" $out/$name.log || { tail -5 $out/$name.log; exit 1; }
  echo "$name: $(grep "^FAIL .*$message" $out/$name.log | head -1)"
}

# The final DEF with the VIA34s of a listed net taken out
net=$(awk 'NR == FNR { listed[$1] = 1; next } /^    - / { name = $2 } /VIA34$/ && listed[name] { print name; exit }' \
  $out/nets.txt $out/final/final.def)
awk -v net="$net" '/^    - / { inside = ($2 == net) } !(inside && /VIA34$/) { print }' $out/final/final.def > $out/cut.def
expect_check_failure cut $out/cut.def $out/nets.txt "$net: [0-9]* pins, [1-9][0-9]* unconnected"
python3 flow/eco_splice.py $out/bare.def $out/bare_routed.def $out/bare.txt $out/bare_final.def > /dev/null
expect_check_failure check_layers $out/bare_final.def $out/bare.txt "core_rst_n: .*layers outside .*: .*M5"
expect_check_failure check_unknown $out/final/final.def $out/unknown.txt "no_such_net: not in the DEF"
expect_check_failure check_empty $out/final/final.def $out/empty.txt "0 changed nets listed"

echo "eco_route: test ECO routed, spliced and read back, each broken input caught"
