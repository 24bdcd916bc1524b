#!/bin/sh
# Scan DEF check against the shift test's chains and the DEF reader's, then
# on copies that it must refuse: two flops of chain 4 swapped with one more
# inverter on chain 15 (damage.py), a flop line without its OUT pin, a scan
# folder without the shift test's flop order, and a reader's dump with two
# flops of chain 0 swapped.
set -e
scan_def=${1:-build/handoff/base/polar_dec.scan.def}
scan_dir=${2:-build/targets/base/scan}
dump=${3:-build/tests/scan_def/base/reader.txt}
out=${4:-build/tests/scan_def/base/cases}
python=${PYTHON:-python3}
mkdir -p $out/no_order

$python tests/scan/check_scan_def.py "$scan_def" "$scan_dir" "$dump" > $out/good.log
tail -1 $out/good.log
$python tests/cases/scan_def/damage.py "$scan_def" $out

if $python tests/scan/check_scan_def.py $out/bad.def "$scan_dir" > $out/bad.log 2>&1; then
  echo "check_scan_def passed a scan DEF with two flops swapped and an inverter added: $(cat $out/bad.txt)"
  exit 1
fi
grep -q '^FAIL chain 4 order: \([0-9]*\) flops, the shift test \1, first difference at position' $out/bad.log
grep -q "^FAIL chain 15 inversions: " $out/bad.log
test "$(grep -c '^FAIL' $out/bad.log)" -eq 2
grep "^FAIL" $out/bad.log | cut -c1-160

if $python tests/scan/check_scan_def.py $out/unread.def "$scan_dir" > $out/unread.log 2>&1; then
  echo "check_scan_def passed a scan DEF with a flop line it cannot read"
  exit 1
fi
grep -q "cannot read .* in chain 0" $out/unread.log
cut -c1-160 $out/unread.log

cp "$scan_dir/chains.txt" $out/no_order/
if $python tests/scan/check_scan_def.py "$scan_def" $out/no_order > $out/no_order.log 2>&1; then
  echo "check_scan_def passed without the shift test's flop order"
  exit 1
fi
grep -q "order.txt" $out/no_order.log
cat $out/no_order.log

awk '/^chain / { chain++ } chain == 1 && /^flop / && ++flops == 2 { held = $0; next }
     held != "" { print; print held; held = ""; next } { print }' "$dump" > $out/reader_swapped.txt
if $python tests/scan/check_scan_def.py "$scan_def" "$scan_dir" $out/reader_swapped.txt > $out/reader.log 2>&1; then
  echo "check_scan_def passed a reader's dump with two flops swapped"
  exit 1
fi
grep -q "^FAIL reader: the DEF reader took chain_0 " $out/reader.log
test "$(grep -c '^FAIL' $out/reader.log)" -eq 1
grep "^FAIL" $out/reader.log | cut -c1-160
echo "check_scan_def: scan DEF agrees, swapped flops, added inverter, unread line, missing order and misread chain caught"
