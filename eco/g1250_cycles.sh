#!/bin/sh
# Run the bench entries of designs/polar_dec_g1250.json on the base RTL and on a file list, and check their cycles.
# Usage: g1250_cycles.sh FILE_LIST BUILD_DIR
set -eu

files=$1
build=$2
python=${PYTHON:-python3}
design=designs/polar_dec_g1250.json
mkdir -p "$build"

field() {
  "$python" -c "import json, sys; d = json.load(open(sys.argv[1])); print('\n'.join(eval(sys.argv[2])))" "$1" "$2"
}

period=$(field $design '[str(d["clocks"][0]["period_ns"])]')
bench_files=$(field $design 'd["bench"]["files"]')
field design.json 'd["files"]' > "$build/base.f"

# Both builds run at the grade's period, so that the ring and the bench
# drive them alike in core_clk cycles.
for variant in base grade; do
  list=$build/base.f
  [ $variant = grade ] && list=$files
  rm -rf "$build/$variant/runs"
  mkdir -p "$build/$variant/runs"
  echo "building the $variant RTL in $build/$variant/obj"
  # shellcheck disable=SC2086
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --timescale 1ns/1ps --top-module polar_dec_tb -Mdir "$build/$variant/obj" \
    -f "$list" macros/*.v tests/models/ICGx1_ASAP7_75t_R.v $bench_files eco/g1250_monitor.sv \
    > "$build/$variant/build.log" 2>&1 || { tail -30 "$build/$variant/build.log"; exit 1; }
done

field $design 'd["bench"]["plusargs"]' > "$build/runs.txt"
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  for variant in base grade; do
    log=$build/$variant/runs/$name.log
    # shellcheck disable=SC2086
    "$build/$variant/obj/Vpolar_dec_tb" $plusargs +print_cycles +cases=tests/cases "+period_ns=$period" > "$log" 2>&1 || true
    if [ "$(grep -v -e '^- ' -e '^MONITOR ' "$log" | tail -1)" != "BENCH PASS" ]; then
      echo "the $variant run $name failed, see $log"
      exit 1
    fi
  done
done < "$build/runs.txt"

"$python" eco/g1250_cycles.py "$build/base/runs" "$build/grade/runs"

# The check must fail on a grade whose counts are off by one cycle, on the
# base in the place of the grade (the 11-cycle loop), and on the model's
# count for the 11-cycle loop.
for bad in doctored:"$build/grade/runs --doctor" base:"$build/base/runs" loop11:"$build/grade/runs --leaf-loop 11"; do
  log=$build/negative_${bad%%:*}.log
  # shellcheck disable=SC2086
  if "$python" eco/g1250_cycles.py "$build/base/runs" ${bad#*:} > "$log" 2>&1 || ! grep -q "where the model has" "$log"; then
    echo "the cycle check passed the ${bad%%:*} input, see $log"
    exit 1
  fi
  echo "negative test ${bad%%:*}: $(tail -1 "$log")"
done
