#!/usr/bin/env bash
# Build the testbench and run every plusargs entry of design.json's bench.
# Arguments select runs whose name contains them (test=ring, seed=2).
# BENCH_BUILD names the build folder, BENCH_CASES the case sets' folder, and
# BENCH_LIST_SIZE builds the top level at another LIST_SIZE than its default.
set -euo pipefail

cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/bench}
cases=${BENCH_CASES:-tests/cases}
mkdir -p "$build"

python=${PYTHON:-python3}
field() {
  "$python" -c "import json, sys; d = json.load(open('design.json')); print('\n'.join(eval(sys.argv[1])))" "$1"
}

mapfile -t rtl_files < <(field 'd["files"]')
mapfile -t rtl_inc < <(field 'd["inc"]')
mapfile -t bench_files < <(field 'd["bench"]["files"]')
mapfile -t bench_inc < <(field 'd["bench"]["inc"]')
mapfile -t runs < <(field 'd["bench"]["plusargs"]')
period=$(field '[str(d["clocks"][0]["period_ns"])]')

# The bench never overrides a parameter of dut, so another size is built from
# a copy of the top level with its default changed.
if [ -n "${BENCH_LIST_SIZE:-}" ]; then
  mkdir -p "$build/rtl"
  sed -E "s/(parameter int +LIST_SIZE += *)[0-9]+/\1$BENCH_LIST_SIZE/" rtl/polar_dec.sv > "$build/rtl/polar_dec.sv"
  if [ "$(grep -Ec "parameter int +LIST_SIZE += *$BENCH_LIST_SIZE," "$build/rtl/polar_dec.sv")" != 1 ]; then
    echo "could not set LIST_SIZE = $BENCH_LIST_SIZE in a copy of rtl/polar_dec.sv"
    exit 1
  fi
  for i in "${!rtl_files[@]}"; do
    if [ "${rtl_files[$i]}" = rtl/polar_dec.sv ]; then
      rtl_files[$i]=$build/rtl/polar_dec.sv
    fi
  done
  echo "top level built at LIST_SIZE $BENCH_LIST_SIZE"
fi

includes=()
for dir in "${rtl_inc[@]}" "${bench_inc[@]}"; do
  [ -n "$dir" ] && includes+=("-I$dir")
done

# The ingest guard check must flag its one illegal cycle before it is trusted.
verilator --binary -Wno-fatal -Wno-lint -Wno-style --top-module ingest_guard_test -Mdir "$build/guard_test" \
  tb/ingest_guard.sv tb/ingest_guard_test.sv > "$build/guard_test.log" 2>&1 || { tail -30 "$build/guard_test.log"; exit 1; }
if "$build/guard_test/Vingest_guard_test" >> "$build/guard_test.log" 2>&1 || \
   ! grep -q "ingest guard: slot 1 is in use" "$build/guard_test.log" || \
   ! grep -q "legal cycles passed" "$build/guard_test.log"; then
  echo "the ingest guard check did not flag its illegal cycle, see $build/guard_test.log"
  exit 1
fi
echo "ingest guard check: flagged its illegal cycle"

# The macros' and the clock gate's own models stand in for the kit's here.
# The guard check is bound into ingest in these RTL runs only.
echo "building in $build/obj"
start=$(date +%s.%N)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --timescale 1ns/1ps --top-module polar_dec_tb -Mdir "$build/obj" \
  "${includes[@]}" "${rtl_files[@]}" macros/*.v tests/models/ICGx1_ASAP7_75t_R.v "${bench_files[@]}" \
  tb/ingest_guard.sv tb/ingest_guard_bind.sv \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
printf "build %.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"

# A set written for another LIST_SIZE than the block reports in ID must fail.
rm -rf "$build/wrong_size"
mkdir -p "$build/wrong_size"
cp -r "$cases/errors" "$build/wrong_size/"
size=$(cat "$cases/errors/list_size.hex")
printf '%x\n' $(( size == 4 ? 5 : 4 )) > "$build/wrong_size/errors/list_size.hex"
"$build/obj/Vpolar_dec_tb" +test=errors "+cases=$build/wrong_size" "+period_ns=$period" > "$build/wrong_size.log" 2>&1 || true
if ! grep -q "^BENCH FAIL" "$build/wrong_size.log" || ! grep -q "the case sets are written for LIST_SIZE" "$build/wrong_size.log"; then
  echo "a case set for the wrong LIST_SIZE was not refused, see $build/wrong_size.log"
  exit 1
fi
echo "list size check: refused a set written for LIST_SIZE $(cat "$build/wrong_size/errors/list_size.hex")"

failed=0
total=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  if [ $# -gt 0 ]; then
    selected=0
    for pick in "$@"; do
      case "$name" in *"$pick"*) selected=1 ;; esac
    done
    [ $selected = 1 ] || continue
  fi
  log="$build/$name.log"
  start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  "$build/obj/Vpolar_dec_tb" $plusargs "+cases=$cases" "+period_ns=$period" > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v -e '^- ' -e '^INGEST GUARD' "$log" | tail -1 || true)
  verdict=PASS
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ' || true)
  guard=$(grep '^INGEST GUARD' "$log" | awk '{print $3 " open"}' || true)
  [ -n "$guard" ] || { verdict=FAIL; failed=$((failed + 1)); guard="no guard count"; }
  printf "%-28s %-4s %6.2f s  %s %s\n" "$name" "$verdict" "$seconds" "$guard" "$figures"
  if [ $verdict = FAIL ]; then
    grep -m 5 -e '^ERROR' -e '%Error' -e 'Assertion failed' "$log" | sed 's/^/    /' || true
  fi
done
printf "runs %.1f s, %d failed\n" "$total" "$failed"
[ $failed -eq 0 ]
