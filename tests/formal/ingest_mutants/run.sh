#!/bin/sh
# Sequential equivalence of ingest.sv with one changed copy of it.
# usage: [RTL_DIR=folder] run.sh CHANGE EXPECT DIR [ASSUMPTIONS]
#   RTL_DIR the RTL folder (rtl/ unless given; build/dcrc/rtl for the final
#           revision)
#   CHANGE  none, m3 or bad (see mutate.py)
#   EXPECT  proved or refuted: the outcome that passes
#   DIR     a build folder of its own, emptied first
#   ASSUMPTIONS the environment assumptions of miter.py (all unless given)
# Prints PASS or FAIL with the outcome (proved, refuted or undecided) and,
# for a refutation, the assertion of miter.sv that failed; passes only on
# EXPECT. A crash, an unparsed answer or an undecided proof fails.
set -u
change=$1; expect=$2; dir=$3; assumptions=${4:-ready,release,idle}
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "${RTL_DIR:-$here/../../../rtl}" && pwd) || { echo "FAIL $change: no RTL folder"; exit 1; }
python=${PYTHON:-python3}
rm -rf "$dir" && mkdir -p "$dir" || exit 1
"$python" "$here/mutate.py" "$rtl/ingest.sv" tb_gold none "$dir/gold.sv" || exit 1
"$python" "$here/mutate.py" "$rtl/ingest.sv" tb_gate "$change" "$dir/gate.sv" || exit 1
"$python" "$here/miter.py" "$dir/gold.sv" "$dir/miter.sv" "$assumptions" || exit 1
cd "$dir" || exit 1
exec sh "$here/../prove.sh" . "$expect" "$change ($assumptions)" -
