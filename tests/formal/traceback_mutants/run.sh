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
exec sh "$here/../prove.sh" . "$expect" "$change" "$list_size" polar_pkg.sv interleaver_table.sv crc_syndrome.sv
