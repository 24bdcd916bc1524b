#!/bin/sh
# Build the patched testbench on the fixed base's RTL and on the unpatched
# base RTL, show that its new checks fail where they must, then run the bench
# entries of designs/polar_dec_meco.json on the fixed base.
# Usage: meco_bench.sh FILE_LIST BUILD_DIR [RUN_NAME_PART...]
set -eu

files=$1
build=$2
shift 2
python=${PYTHON:-python3}
design=designs/polar_dec_meco.json
mkdir -p "$build"

field() {
  "$python" -c "import json, sys; d = json.load(open(sys.argv[2])); print('\n'.join(eval(sys.argv[1])))" "$1" "${2:-$design}"
}

period=$(field '[str(d["clocks"][0]["period_ns"])]')
bench_files=$(field 'd["bench"]["files"]')
base_files=$(field 'd["files"]' design.json)

# Both builds take the patched bench (build/meco/tb), the ingest guard of the
# base and the backdoor of the admission test, which the sign-off tool's
# build cannot take, because its bench must not reach into the design.
build_bench() {
  name=$1
  shift
  # shellcheck disable=SC2086
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --timescale 1ns/1ps --top-module polar_dec_tb -Mdir "$build/$name" \
    "$@" macros/*.v tests/models/ICGx1_ASAP7_75t_R.v $bench_files \
    tb/ingest_guard.sv tb/ingest_guard_bind.sv eco/meco_backdoor.sv \
    > "$build/$name.log" 2>&1
}
echo "building the fixed base in $build/fixed and the unpatched base in $build/base"
build_bench fixed -f "$files" &
fixed_pid=$!
# shellcheck disable=SC2086
build_bench base $base_files &
base_pid=$!
fixed_status=0
base_status=0
wait $fixed_pid || fixed_status=$?
wait $base_pid || base_status=$?
[ $fixed_status -eq 0 ] || { tail -30 "$build/fixed.log"; echo "the build of the fixed base failed"; exit 1; }
[ $base_status -eq 0 ] || { tail -30 "$build/base.log"; echo "the build of the base failed"; exit 1; }

# run BUILD PLUSARGS LOG: 0 when the run ends in BENCH PASS, nothing else
# failed and the ingest guard reported
run() {
  status=0
  # shellcheck disable=SC2086
  "$build/$1/Vpolar_dec_tb" $2 "+period_ns=$period" < /dev/null > "$3" 2>&1 || status=$?
  last=$(grep -v -e '^- ' -e '^INGEST GUARD' "$3" | tail -1 || true)
  [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$3" \
    && grep -q '^INGEST GUARD' "$3"
}

# must_fail NAME BUILD PLUSARGS MESSAGE: the run must end in BENCH FAIL with
# MESSAGE in its log, and every error it reports must carry MESSAGE, so that
# it cannot pass for another reason (the ID, a watchdog, a crash)
must_fail() {
  log="$build/$1.log"
  if run "$2" "$3" "$log"; then
    echo "negative test $1 passed, it must fail with \"$4\", see $log"
    exit 1
  fi
  last=$(grep -v -e '^- ' -e '^INGEST GUARD' "$log" | tail -1 || true)
  if [ "$last" != "BENCH FAIL" ] || ! grep -q "^ERROR.*$4" "$log" \
     || grep '^ERROR' "$log" | grep -q -v -e "$4" || grep -q -e '%Error' -e 'Assertion failed' "$log"; then
    echo "negative test $1 did not fail with \"$4\" alone, see $log"
    grep -m 5 -e '^ERROR' -e '%Error' -e 'Assertion failed' "$log" | sed 's/^/    /' || true
    exit 1
  fi
  echo "negative test $1: failed as it must, with $(grep '^SUMMARY' "$log" | sed 's/.*, \([0-9]*\) errors$/\1/') errors; the first:"
  grep -m 1 "^ERROR.*$4" "$log" | sed 's/^ERROR [^:]*: /    /'
}

# The admission case must fail on the unpatched base RTL, with the random
# states made by ring writes as in the sign-off tool's runs, and by the
# backdoor. Both leave out +fixed_base, so that the base's ID passes and
# only the admission can fail.
must_fail admission_on_base base "+test=admission" "admission: after an error on unloaded pattern"
must_fail admission_on_base_backdoor base "+test=admission +backdoor" "admission: after an error on unloaded pattern"

# The ID check must fail on the fixed base when the base's ID is expected.
must_fail id_on_fixed fixed "+test=admission" "ID reads 50440502, expected 50440501"

# The cycle check must fail where a codeword with no error before it moves
# (codeword 1), and where one behind errors comes later than in the base
# (codeword 8, whose status is made 3 cycles earlier in the base's file).
rm -rf "$build/bad"
mkdir -p "$build/bad"
cp -r tests/cases/errors tests/cases/dcrc_cycles "$build/bad/"
for case in 1:10 8:-3; do
  "$python" - "${case%%:*}" "${case#*:}" "$build/bad/dcrc_cycles/errors_1.hex" <<'PY'
import sys
codeword, change, out = int(sys.argv[1]), int(sys.argv[2]), sys.argv[3]
lines = open("tests/cases/dcrc_cycles/errors_1.hex").read().splitlines()
data = [i for i, line in enumerate(lines) if not line.startswith("//")]
i = data[codeword + 1]
lines[i] = lines[i][:16] + "%08x" % (int(lines[i][16:], 16) + change)
open(out, "w").write("".join(line + "\n" for line in lines))
PY
  must_fail "cycles_${case%%:*}" fixed "+test=errors +fixed_base +compare_cycles +cases=$build/bad" \
    "cycles of codeword id ${case%%:*} "
done

# selected RUN_NAME: 0 when no RUN_NAME_PART was given or one is in the name
selected() {
  [ $# -eq 1 ] && return 0
  name=$1
  shift
  for pick in "$@"; do
    case "$name" in *"$pick"*) return 0 ;; esac
  done
  return 1
}

failed=0
# report NAME BUILD PLUSARGS: one run and its line in the summary
report() {
  log="$build/$2_$(echo "$1" | tr '=' '-').log"
  verdict=PASS
  if ! run "$2" "$3" "$log"; then
    verdict=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ' || true)
  cycles=$(grep 'codewords against' "$log" | sed 's/.*cycles of \([0-9]*\) codewords against [^:]*: \([0-9]*\) differ/cycles: \2 of \1 codewords differ from the base/' || true)
  printf "%-6s %-44s %s  %s%s\n" "$2" "$1" "$verdict" "$figures" "${cycles:+ $cycles}"
  grep 'earlier than the base behind one' "$log" | sed 's/^NOTE [^:]*: /       /' || true
  if [ $verdict = FAIL ]; then
    grep -m 5 -e '^ERROR' -e '%Error' -e 'Assertion failed' "$log" | sed 's/^/    /' || true
  fi
}

# The base RTL must pass every entry with the patched bench and the base's
# expectations (no +fixed_base, no admission case), with the cycles of every
# codeword equal to the base's files: the bench's changes leave the base
# runs as they were, and the files are the base's.
field 'd["bench"]["plusargs"]' > "$build/runs.txt"
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/,fixed_base//; s/,compare_cycles//; s/,extra=admission//')
  selected "$name" "$@" || continue
  report "$name" base "$(echo "$plusargs" | sed 's/ +fixed_base//; s/ +extra=admission//')"
done < "$build/runs.txt"

# the entries on the fixed base, and the admission case with the backdoor
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/,fixed_base//; s/,compare_cycles//')
  selected "$name" "$@" || continue
  report "$name" fixed "$plusargs"
done < "$build/runs.txt"
if selected test=admission,backdoor "$@"; then
  report test=admission,backdoor fixed "+test=admission +fixed_base +backdoor"
fi
grep -h 'admission: [0-9]' "$build"/fixed_test-errors*.log "$build"/fixed_test-admission*.log 2>/dev/null | sed 's/^NOTE [^:]*: /    /' || true
echo "$failed failed"
[ $failed -eq 0 ]
