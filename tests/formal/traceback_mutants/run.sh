#!/bin/sh
# Sequential equivalence of traceback.sv with one changed copy of it.
# usage: [RTL_DIR=folder] run.sh CHANGE EXPECT DIR
#   RTL_DIR the RTL folder (rtl/ unless given; build/dcrc/rtl for the final
#           revision)
#   CHANGE  none, m95, m108 or bad (see mutate.py)
#   EXPECT  proved or refuted: the outcome that passes
#   DIR     a build folder of its own, emptied first
# Prints PASS or FAIL with the outcome (proved, refuted or undecided) and,
# for a refutation, the assertion of miter.sv that failed; passes only on
# EXPECT. A crash, an unparsed answer or an undecided proof fails.
set -u
change=$1; expect=$2; dir=$3
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "${RTL_DIR:-$here/../../../rtl}" && pwd) || { echo "FAIL $change: no RTL folder"; exit 1; }
python=${PYTHON:-python3}
list_size=$(sed -n 's/^ *parameter int  *LIST_SIZE *= *\([0-9]*\),.*/\1/p' "$rtl/polar_dec.sv")
[ -n "$list_size" ] || { echo "FAIL $change: LIST_SIZE not found in polar_dec.sv"; exit 1; }
rm -rf "$dir" && mkdir -p "$dir" || exit 1
cp "$rtl/polar_pkg.sv" "$rtl/interleaver_table.sv" "$rtl/crc_syndrome.sv" "$dir/" || exit 1
"$python" "$here/mutate.py" "$rtl/traceback.sv" tb_gold none "$list_size" "$dir/gold.sv" || exit 1
"$python" "$here/mutate.py" "$rtl/traceback.sv" tb_gate "$change" "$list_size" "$dir/gate.sv" || exit 1
"$python" "$here/miter.py" "$dir/gold.sv" "$list_size" "$dir/miter.sv" || exit 1
cd "$dir" || exit 1
# Undefined constants become 0 alike in both copies, and every flop of both
# starts at 0; the rest follows the formal preparation of a safety miter.
cat > miter.ys <<EOT
read_slang polar_pkg.sv interleaver_table.sv crc_syndrome.sv gold.sv gate.sv --top tb_gold --top tb_gate -G LIST_SIZE=$list_size
read_verilog -formal miter.sv
prep -top miter
flatten
memory_map
opt -fast
techmap
opt -fast
setundef -zero
setundef -init -zero
hierarchy -smtcheck
memory_nordff
async2sync
chformal -assume -early
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean
setundef -undriven -anyseq
opt -fast
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -no-startoffset -map miter.aim -ywmap miter.ywb miter.aig
EOT
TMPDIR=/tmp yosys -ql miter_ys.log miter.ys 2> miter_ys.err || { echo "FAIL $change: the miter did not build (see $dir/miter_ys.log)"; exit 1; }
# dprove seeks a proof or a refutation. Where a refutation is expected and
# dprove stays undecided (its own bounded check stops at 20 cycles), a
# bounded check to BMC_FRAMES cycles follows; its counterexample is a trace
# from the reset state.
TMPDIR=/tmp timeout 1800 yosys-abc -c "read_aiger miter.aig; fold; strash; print_stats; dprove -v -T ${PDR_SECONDS:-300}" > dprove.log 2>&1
if [ "$expect" = refuted ] && grep -q "Networks are UNDECIDED" dprove.log; then
  mv dprove.log dprove_undecided.log
  TMPDIR=/tmp timeout 1800 yosys-abc -c "read_aiger miter.aig; fold; strash; print_stats; bmc3 -F ${BMC_FRAMES:-60} -T 600 -v" > dprove.log 2>&1
fi
if grep -q "Networks are equivalent" dprove.log; then outcome=proved
elif grep -q "Networks are NOT EQUIVALENT\|Networks are not equivalent\|was asserted in frame" dprove.log; then outcome=refuted
elif grep -q "Networks are UNDECIDED\|No output asserted in" dprove.log; then outcome=undecided
else echo "FAIL $change: no answer in $dir/dprove.log"; exit 1
fi
detail=$(grep -E "Networks are|asserted in frame|No output asserted" dprove.log | tr '\n' ' ')
# A refutation names the assertion that failed, by its line in miter.sv.
if [ "$outcome" = refuted ]; then
  index=$(sed -n 's/.*Output \([0-9]*\) of miter.*/\1/p' dprove.log | head -1)
  [ -n "$index" ] || { echo "FAIL $change: refuted, but no failing output in $dir/dprove.log"; exit 1; }
  failed=$("$python" -c "
import json, re, sys
name = json.load(open('miter.ywb'))['asserts'][int(sys.argv[1])][0]
line = int(re.search(r'miter\.sv:(\d+)', name).group(1))
print(open('miter.sv').read().splitlines()[line - 1].strip())" "$index") || { echo "FAIL $change: output $index not found in the map"; exit 1; }
  detail="$detail failed: $failed"
fi
if [ "$outcome" = "$expect" ]; then
  echo "PASS $change: $outcome as expected; $detail"
else
  echo "FAIL $change: $outcome, expected $expect; $detail"
  exit 1
fi
