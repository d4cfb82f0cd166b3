#!/usr/bin/env bash
set -euo pipefail

# Lists the register inputs, box pins and outputs whose function differs between the netlist a
# layout was built from (OLD) and a new one (NEW), with registers paired by name. Registers that
# only one netlist has, and each point once found different, are cut to shared inputs by the ECO
# script, and the comparison runs again until the rest is proved equal.

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$WORK"
WORK=$(realpath "$WORK")
rm -rf "$WORK/in" "$WORK/report.json" "$WORK/eqcheck.log" "$WORK/points.txt"
mkdir -p "$WORK/in"
touch "$WORK/points.txt"

quote() {
    local out=() word
    for word in "$@"; do
        out+=("'$word'")
    done
    local IFS=,
    echo "[${out[*]}]"
}

clocks=($CLOCKS)
{
    echo "input_paths:"
    echo "  - ['in/old.v']"
    echo "  - ['in/new.v']"
    echo "verilog_design1_top: '$TOP'"
    echo "verilog_design2_top: '$TOP'"
    echo "liberty_files: $(quote $LIBS)"
    echo "mode: strict"
    echo "clock: $(quote "${clocks[@]}")"
    echo "max_reported_differences: 100000"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "threads: ${THREADS:-3}"
    echo "budget_wall_s: ${WALL:-3600}"
} > "$WORK/job.yaml"

# Each round lists at most some hundred differences: exit 1 adds them and goes on, exit 0 ends.
for round in $(seq 1 ${ROUNDS:-60}); do
    python3 flow/eco_cut.py cut --old "$OLD" --new "$NEW" --old-registers "$OLD_REGISTERS" \
        --new-registers "$NEW_REGISTERS" --points "$WORK/points.txt" --out "$WORK/in" > "$WORK/cut.log"
    status=0
    (cd "$WORK" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
    if [ "$status" -eq 0 ]; then
        echo "eco_diff: round $round proves the rest equal; $(wc -l < "$WORK/points.txt") points differ"
        exit 0
    fi
    if [ "$status" -ne 1 ]; then
        echo "eco_diff: no answer from the equivalence checker (exit $status), see $WORK/run.log"
        exit "$status"
    fi
    python3 flow/eco_cut.py points --report "$WORK/report.json" --points "$WORK/points.txt" \
        || { echo "eco_diff: round $round found nothing new; see $WORK/run.log"; exit 1; }
done
echo "eco_diff: still differing after ${ROUNDS:-60} rounds"
exit 1
