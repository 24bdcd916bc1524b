#!/bin/sh
# Build the testbench on the RTL of a file list and run the bench entries of designs/polar_dec_g1250.json.
# Usage: g1250_bench.sh FILE_LIST BUILD_DIR [RUN_NAME_PART...]
set -eu

files=$1
build=$2
shift 2
python=${PYTHON:-python3}
design=designs/polar_dec_g1250.json
cases=tests/cases
mkdir -p "$build"

field() {
  "$python" -c "import json, sys; d = json.load(open('$design')); print('\n'.join(eval(sys.argv[1])))" "$1"
}

period=$(field '[str(d["clocks"][0]["period_ns"])]')
bench_files=$(field 'd["bench"]["files"]')

# The ingest guard must flag its illegal cycle before it is trusted.
verilator --binary -Wno-fatal -Wno-lint -Wno-style --top-module ingest_guard_test -Mdir "$build/guard_test" \
  tb/ingest_guard.sv tb/ingest_guard_test.sv > "$build/guard_test.log" 2>&1 \
  || { tail -30 "$build/guard_test.log"; exit 1; }
if "$build/guard_test/Vingest_guard_test" >> "$build/guard_test.log" 2>&1 \
   || ! grep -q "ingest guard: slot 1 is in use" "$build/guard_test.log" \
   || ! grep -q "legal cycles passed" "$build/guard_test.log"; then
  echo "the ingest guard did not flag its illegal cycle, see $build/guard_test.log"
  exit 1
fi
echo "ingest guard check: flagged its illegal cycle"

echo "building in $build/obj"
# shellcheck disable=SC2086
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --timescale 1ns/1ps --top-module polar_dec_tb -Mdir "$build/obj" \
  -f "$files" macros/*.v tests/models/ICGx1_ASAP7_75t_R.v $bench_files \
  tb/ingest_guard.sv tb/ingest_guard_bind.sv \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

# run PLUSARGS LOG: 0 when the run ends in BENCH PASS, nothing else failed and the guard reported
run() {
  status=0
  # shellcheck disable=SC2086
  "$build/obj/Vpolar_dec_tb" $1 "+period_ns=$period" > "$2" 2>&1 || status=$?
  last=$(grep -v -e '^- ' -e '^INGEST GUARD' "$2" | tail -1 || true)
  [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$2" \
    && grep -q '^INGEST GUARD' "$2"
}

# A case set written for another LIST_SIZE than the block reports in ID must fail.
rm -rf "$build/wrong_size"
mkdir -p "$build/wrong_size"
cp -r "$cases/errors" "$build/wrong_size/"
size=$(cat "$cases/errors/list_size.hex")
printf '%x\n' $(( size == 4 ? 5 : 4 )) > "$build/wrong_size/errors/list_size.hex"
if run "+test=errors +cases=$build/wrong_size" "$build/wrong_size.log" \
   || ! grep -q "the case sets are written for LIST_SIZE" "$build/wrong_size.log"; then
  echo "a case set for the wrong LIST_SIZE was not refused, see $build/wrong_size.log"
  exit 1
fi
echo "list size check: refused a set written for LIST_SIZE $(cat "$build/wrong_size/errors/list_size.hex")"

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
  if ! run "$plusargs +cases=$cases" "$log"; then
    verdict=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ' || true)
  guard=$(grep '^INGEST GUARD' "$log" | awk '{ print $3 " open" }' || true)
  printf "%-24s %s  %s  %s\n" "$name" "$verdict" "$guard" "$figures"
  if [ $verdict = FAIL ]; then
    grep -m 5 -e '^ERROR' -e '%Error' -e 'Assertion failed' "$log" | sed 's/^/    /' || true
  fi
done < "$build/runs.txt"
echo "$failed failed"
[ $failed -eq 0 ]
