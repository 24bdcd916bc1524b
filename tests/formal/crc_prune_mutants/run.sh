#!/bin/sh
# Sequential equivalence of the final revision's crc_prune.sv with one
# changed copy of it.
# usage: [RTL_DIR=folder] run.sh CHANGE EXPECT DIR [ASSUMPTIONS]
#   RTL_DIR     the patched RTL folder (build/dcrc/rtl unless given)
#   CHANGE      none, m91, m109 or bad (see mutate.py)
#   EXPECT      proved or refuted: the outcome that passes
#   DIR         a build folder of its own, emptied first
#   ASSUMPTIONS the environment assumptions of miter.py (both unless given)
# Prints PASS or FAIL with the outcome (proved, refuted or undecided) and,
# for a refutation, the assertion of miter.sv that failed; passes only on
# EXPECT. A crash, an unparsed answer or an undecided proof fails.
set -u
change=$1; expect=$2; dir=$3; assumptions=${4:-a_len,survivor_timing}
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "${RTL_DIR:-$here/../../../build/dcrc/rtl}" && pwd) || { echo "FAIL $change: no RTL folder (make dcrc-rtl)"; exit 1; }
python=${PYTHON:-python3}
list_size=$(sed -n 's/^ *parameter int  *LIST_SIZE *= *\([0-9]*\),.*/\1/p' "$rtl/polar_dec.sv")
[ -n "$list_size" ] || { echo "FAIL $change: LIST_SIZE not found in polar_dec.sv"; exit 1; }
rm -rf "$dir" && mkdir -p "$dir" || exit 1
cp "$rtl/polar_pkg.sv" "$rtl/interleaver_table.sv" "$rtl/crc_syndrome.sv" "$dir/" || exit 1
"$python" "$here/mutate.py" "$rtl/crc_prune.sv" tb_gold none "$list_size" "$dir/gold.sv" || exit 1
"$python" "$here/mutate.py" "$rtl/crc_prune.sv" tb_gate "$change" "$list_size" "$dir/gate.sv" || exit 1
"$python" "$here/miter.py" "$dir/gold.sv" "$list_size" "$dir/miter.sv" "$assumptions" || exit 1
cd "$dir" || exit 1
exec sh "$here/../prove.sh" . "$expect" "$change ($assumptions)" "$list_size" polar_pkg.sv interleaver_table.sv crc_syndrome.sv
