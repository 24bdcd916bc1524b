#!/bin/bash
# Registers whose next state differs between two netlists with the same
# register names: eqcheck_changed.sh WORK GOLDEN CANDIDATE OUT
set -u

[ $# -eq 4 ] || { echo "usage: eqcheck_changed.sh WORK GOLDEN CANDIDATE OUT"; exit 1; }
for name in EQ_TOP EQ_LIBS EQ_CLOCKS EQ_THREADS EQ_WALL; do
  if [ -z "${!name:-}" ]; then
    echo "eqcheck_changed: FAIL, $name is not set"
    exit 1
  fi
done
for input in "$2" "$3"; do
  [ -f "$input" ] || { echo "eqcheck_changed: FAIL, $input is missing"; exit 1; }
done

# eqcheck refuses a path through a symbolic link and inputs in its own folder
mkdir -p "$1"
work=$(readlink -f "$1")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"
mkdir -p "$work/in"
cp "$2" "$work/in/golden.v"
cp "$3" "$work/in/candidate.v"

quote() {
  printf "'%s', " "$@" | sed 's/, $//'
}
# One sweep over every compare point with the registers paired by name:
# the points that differ are the changed registers
cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [$(quote $EQ_LIBS)]
registers: paired
clock: [$(quote $EQ_CLOCKS)]
search: points
max_reported_differences: 64
threads: $EQ_THREADS
budget_wall_s: $EQ_WALL
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work" && eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
cd - > /dev/null
${PYTHON:-python3} "$(dirname "$(readlink -f "$0")")/eqcheck_points.py" "$work/report.json" "$status" > "$4" || { rm -f "$4"; exit 1; }
echo "eqcheck_changed: $(wc -l < "$4") registers changed, listed in $4"
