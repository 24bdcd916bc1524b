#!/bin/sh
# Build the testbench on the RTL of a file list and run every bench entry of design.json.
# Usage: dcrc_bench.sh FILE_LIST BUILD_DIR [RUN_NAME_PART...]
set -eu

files=$1
build=$2
shift 2
python=${PYTHON:-python3}
mkdir -p "$build"

field() {
  "$python" -c "import json, sys; d = json.load(open('design.json')); print('\n'.join(eval(sys.argv[1])))" "$1"
}

period=$(field '[str(d["clocks"][0]["period_ns"])]')
bench_files=$(field 'd["bench"]["files"]')

echo "building in $build/obj"
# shellcheck disable=SC2086
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --timescale 1ns/1ps --top-module polar_dec_tb -Mdir "$build/obj" \
  -f "$files" macros/*.v tests/models/ICGx1_ASAP7_75t_R.v $bench_files \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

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
  status=0
  # shellcheck disable=SC2086
  "$build/obj/Vpolar_dec_tb" $plusargs "+period_ns=$period" > "$log" 2>&1 || status=$?
  last=$(grep -v '^- ' "$log" | tail -1 || true)
  verdict=PASS
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf "%-28s %s\n" "$name" "$verdict"
  if [ $verdict = FAIL ]; then
    grep -m 5 -e '^ERROR' -e '%Error' -e 'Assertion failed' "$log" | sed 's/^/    /' || true
  fi
done < "$build/runs.txt"
echo "$failed failed"
[ $failed -eq 0 ]
