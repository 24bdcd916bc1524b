#!/usr/bin/env bash
# Write tests/cases/dcrc_cycles/ from the base RTL: the cycles of every codeword
# in the first pass (CONTROL bit 0 clear) of each run of designs/polar_dec_dcrc.json.
# Usage: tb/base_cycles.sh [OUT_DIR]; BENCH_BUILD names the build folder.
set -euo pipefail

cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/base_cycles}
out=${1:-tests/cases/dcrc_cycles}
python=${PYTHON:-python3}
mkdir -p "$build" "$out"

field() {
  "$python" -c "import json, sys; d = json.load(open(sys.argv[1])); print('\n'.join(eval(sys.argv[2])))" "$1" "$2"
}

mapfile -t rtl_files < <(field design.json 'd["files"]')
mapfile -t bench_files < <(field design.json 'd["bench"]["files"]')
mapfile -t runs < <(field designs/polar_dec_dcrc.json 'd["bench"]["plusargs"]')
period=$(field design.json '[str(d["clocks"][0]["period_ns"])]')

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --timescale 1ns/1ps --top-module polar_dec_tb -Mdir "$build/obj" \
  "${rtl_files[@]}" macros/*.v tests/models/ICGx1_ASAP7_75t_R.v "${bench_files[@]}" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

for plusargs in "${runs[@]}"; do
  test=$(echo "$plusargs" | grep -o '+test=[a-z_]*' | cut -d= -f2)
  seed=$(echo "$plusargs" | grep -o '+seed=[0-9]*' | cut -d= -f2 || true)
  seed=${seed:-1}
  log="$build/${test}_$seed.log"
  "$build/obj/Vpolar_dec_tb" "+test=$test" "+seed=$seed" +pruning=clear +print_cycles "+period_ns=$period" > "$log" 2>&1 || true
  if [ "$(grep -v '^- ' "$log" | tail -1)" != "BENCH PASS" ]; then
    echo "base run $test seed $seed failed, see $log"
    exit 1
  fi
  {
    echo "// written by tb/base_cycles.sh from the base RTL: codewords, then for each one"
    echo "// the cycles of its descriptor, its last LLR beat and its status word"
    grep '^CYCLES ' "$log" | cut -d' ' -f2
  } > "$out/${test}_$seed.hex"
  echo "$out/${test}_$seed.hex: $(( $(grep -c '^CYCLES ' "$log") - 1 )) codewords"
done
