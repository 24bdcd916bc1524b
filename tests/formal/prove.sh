#!/bin/sh
# The proof step shared by the mutant miters: in DIR, which holds gold.sv,
# gate.sv (modules tb_gold and tb_gate), miter.sv and the RTL files that they
# need, build the miter's AIGER with Yosys and run ABC on it.
# usage: prove.sh DIR EXPECT LABEL LIST_SIZE [FILE...]
#   EXPECT     proved or refuted: the outcome that passes
#   LABEL      the name of the item in the verdict line
#   LIST_SIZE  the copies' LIST_SIZE, or - for a unit without it
#   FILE       RTL files read before the two copies, in order
# Prints PASS or FAIL with the outcome (proved, refuted or undecided) and,
# for a refutation, the assertion of miter.sv that failed; passes only on
# EXPECT. A crash, an unparsed answer or an undecided proof fails.
set -u
dir=$(cd "$1" && pwd) || { echo "FAIL $3: no folder $1"; exit 1; }
expect=$2; label=$3; list_size=$4; shift 4
sources="$*"
python=${PYTHON:-python3}
parameters=""
[ "$list_size" = - ] || parameters="-G LIST_SIZE=$list_size"
cd "$dir" || { echo "FAIL $label: no folder $dir"; exit 1; }
for file in $sources gold.sv gate.sv miter.sv; do
  [ -f "$file" ] || { echo "FAIL $label: $file missing in $dir"; exit 1; }
done
# Undefined constants become 0 alike in both copies, and every flop of both
# starts at 0; the rest follows the formal preparation of a safety miter.
cat > miter.ys <<EOT
read_slang $sources gold.sv gate.sv --top tb_gold --top tb_gate $parameters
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
TMPDIR=/tmp yosys -ql miter_ys.log miter.ys 2> miter_ys.err || { echo "FAIL $label: the miter did not build (see $dir/miter_ys.log)"; exit 1; }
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
else echo "FAIL $label: no answer in $dir/dprove.log"; exit 1
fi
detail=$(grep -E "Networks are|asserted in frame|No output asserted" dprove.log | tr '\n' ' ')
# A refutation names the assertion that failed, by its line in miter.sv.
if [ "$outcome" = refuted ]; then
  index=$(sed -n 's/.*Output \([0-9]*\) of miter.*/\1/p' dprove.log | head -1)
  [ -n "$index" ] || { echo "FAIL $label: refuted, but no failing output in $dir/dprove.log"; exit 1; }
  failed=$("$python" -c "
import json, re, sys
name = json.load(open('miter.ywb'))['asserts'][int(sys.argv[1])][0]
line = int(re.search(r'miter\.sv:(\d+)', name).group(1))
print(open('miter.sv').read().splitlines()[line - 1].strip())" "$index") || { echo "FAIL $label: output $index not found in the map"; exit 1; }
  detail="$detail failed: $failed"
fi
if [ "$outcome" = "$expect" ]; then
  echo "PASS $label: $outcome as expected; $detail"
else
  echo "FAIL $label: $outcome, expected $expect; $detail"
  exit 1
fi
