#!/bin/sh
# Build the testbench on the RTL of a file list and run the bench entries of designs/polar_dec_dcrc.json.
# Usage: dcrc_bench.sh FILE_LIST BUILD_DIR [RUN_NAME_PART...]
set -eu

files=$1
build=$2
shift 2
python=${PYTHON:-python3}
design=designs/polar_dec_dcrc.json
mkdir -p "$build"

field() {
  "$python" -c "import json, sys; d = json.load(open('$design')); print('\n'.join(eval(sys.argv[1])))" "$1"
}

period=$(field '[str(d["clocks"][0]["period_ns"])]')
bench_files=$(field 'd["bench"]["files"]')

# committed sets against the generator
"$python" model/gen_cases.py --dcrc --check

# The crc_prune guard must flag each of its three illegal cycles before it is trusted.
verilator --binary -Wno-fatal -Wno-lint -Wno-style --top-module crc_prune_guard_test -Mdir "$build/guard_test" \
  tb/crc_prune_guard.sv tb/crc_prune_guard_test.sv > "$build/guard_test.log" 2>&1 \
  || { tail -30 "$build/guard_test.log"; exit 1; }
for case in 1:"survivor cycle in the cycle after" 2:"push in the cycle after init" 3:"a_len 12 before a push"; do
  log="$build/guard_test_${case%%:*}.log"
  if "$build/guard_test/Vcrc_prune_guard_test" "+case=${case%%:*}" > "$log" 2>&1 \
     || ! grep -q "${case#*:}" "$log" || ! grep -q "legal cycles passed" "$log"; then
    echo "the crc_prune guard did not flag its illegal case ${case%%:*}, see $log"
    exit 1
  fi
done
echo "crc_prune guard check: flagged its three illegal cases"

# The ingest and crc_prune guards are bound in here, and not in the sign-off
# tool's build, whose bench must not reach into the design.
echo "building in $build/obj"
# shellcheck disable=SC2086
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --timescale 1ns/1ps --top-module polar_dec_tb -Mdir "$build/obj" \
  -f "$files" macros/*.v tests/models/ICGx1_ASAP7_75t_R.v $bench_files \
  tb/ingest_guard.sv tb/ingest_guard_bind.sv tb/crc_prune_guard.sv tb/crc_prune_guard_bind.sv \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

# run PLUSARGS LOG: 0 when the run ends in BENCH PASS, nothing else failed and both guards reported
run() {
  status=0
  # shellcheck disable=SC2086
  "$build/obj/Vpolar_dec_tb" $1 "+period_ns=$period" > "$2" 2>&1 || status=$?
  last=$(grep -v -e '^- ' -e '^INGEST GUARD' -e '^CRC PRUNE GUARD' "$2" | tail -1 || true)
  [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$2" \
    && grep -q '^INGEST GUARD' "$2" && grep -q '^CRC PRUNE GUARD' "$2"
}

# must_fail NAME PLUSARGS MESSAGE: the run must fail, with MESSAGE in its log
must_fail() {
  if run "$2" "$build/$1.log" || ! grep -q "$3" "$build/$1.log"; then
    echo "negative test $1 did not fail with \"$3\", see $build/$1.log"
    exit 1
  fi
  echo "negative test $1: failed as it must"
}

# The checks of the final revision's runs must fail on bad inputs.
rm -rf "$build/bad"
mkdir -p "$build/bad"
cp -r tests/cases/errors tests/cases/dcrc_errors tests/cases/dcrc_cycles \
  tests/cases/dcrc_blind tests/cases/dcrc_blind_clear "$build/bad/"
awk '/^[0-9a-f]/ && ++n == 3 { $0 = substr($0, 1, 23) (substr($0, 24, 1) == "0" ? "1" : "0") } { print }' \
  tests/cases/dcrc_cycles/errors_1.hex > "$build/bad/dcrc_cycles/errors_1.hex"
must_fail cycle_count "+test=errors +revision=1 +pruning=clear +compare_cycles +cases=$build/bad" "cycles of codeword id 1"
must_fail revision "+test=errors +revision=0 +pruning=clear +cases=$build/bad" "ID reads 5044"
"$python" - "$build/bad/dcrc_blind" <<'PY'
import sys
folder = sys.argv[1]
codes = [int(line, 16) & 0x3FFF for line in open(f"{folder}/desc.hex").read().split()]
lines = open(f"{folder}/stop.hex").read().split()
stops = [i for i, line in enumerate(lines) if line != "ffff"]
# two stops of one code at different leaves swap their leaf numbers
for i in stops:
    for j in stops:
        if codes[i] == codes[j] and lines[i] != lines[j]:
            lines[i], lines[j] = lines[j], lines[i]
            open(f"{folder}/stop.hex", "w").write("".join(line + "\n" for line in lines))
            sys.exit(0)
sys.exit("no two stops of one code to swap")
PY
must_fail stop_order "+test=blind +revision=1 +pruning=set +cases=$build/bad" "stops at leaf"

failed=0
field 'd["bench"]["plusargs"]' > "$build/runs.txt"
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  if [ $# -gt 0 ]; then
    selected=0
    for pick in "$@"; do
      case "$name" in *"$pick"*) selected=1 ;; esac
    done
    [ $selected = 1 ] || continue
  fi
  log="$build/$name.log"
  verdict=PASS
  if ! run "$plusargs" "$log"; then
    verdict=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ' || true)
  guards=$(grep -e '^INGEST GUARD' -e '^CRC PRUNE GUARD' "$log" | awk '$1 == "INGEST" { printf "ingest %s open, ", $3 } $1 == "CRC" { printf "crc_prune %s survivor cycles (%s to %s after a take), %s pushes (from %s after init)", $4, $7, $9, $14, $18 }' || true)
  printf "%-44s %s  %s\n" "$(echo "$name" | sed 's/,revision=1,pruning=clear,set,compare_cycles//')" "$verdict" "$figures"
  printf "%-44s       %s\n" "" "$guards"
  if [ $verdict = FAIL ]; then
    grep -m 5 -e '^ERROR' -e '%Error' -e 'Assertion failed' "$log" | sed 's/^/    /' || true
  fi
done < "$build/runs.txt"
echo "$failed failed"
[ $failed -eq 0 ]
