#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 7 ]; then
    echo "usage: run.sh WORK_DIR NETLIST STAGES_DIR REFERENCE_DIR THREADS WALL_S LIBERTY..." >&2
    exit 2
fi
work=$1 netlist=$2 stages=$3 reference=$4 threads=$5 wall=$6
shift 6
here=$(cd "$(dirname "$0")" && pwd -P)

# WORK FOLDER
# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with its inputs in in/.
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir "$work/in"

# INPUTS
# The netlist's copy loses the scan outputs, which the RTL ties low, and the
# taps, which connect nothing and have no Liberty view.
cp "$reference/ref.v" "$reference/ref.v.boxes" "$work/in/"
python3 "$here/prepare_netlist.py" "$netlist" "$work/in/net.v" demap scan_out
cp -r "$stages" "$work/in/stages"

libraries=$(printf "'%s', " "$@")
sed -e "s|@LIBERTY_FILES@|${libraries%, }|" -e "s|@THREADS@|$threads|" -e "s|@WALL_S@|$wall|" \
    "$here/demap.yaml" > "$work/job.yaml"

# PROOF
# Only exit 0 is a proof; 2 is no answer, which can hide a real fault.
cd "$work"
status=0
"${EQCHECK:-eqcheck}" --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log || tail -n 20 run.log
exit $status
