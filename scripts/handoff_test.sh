#!/bin/bash
# The hand-off SDC check on bad constraints, each of which must fail it
set -u -o pipefail

mkdir -p "$OUT"
unexpected=0

# $1 case name, $2 SDC; the slack table is made afresh each time
run_check() {
    rm -f "$OUT/$1.check.tsv"
    HANDOFF_STEP=check HANDOFF_SDC=$2 HANDOFF_SLACKS=$OUT/$1.check.tsv RESULTS_DIR=$OUT REPORTS_DIR=$OUT \
        $PNR -threads "$NUM_THREADS" -no_init -exit flow/handoff_sdc.tcl > "$OUT/$1.log" 2>&1
    session=$?
    "$PYTHON_EXE" scripts/handoff_sdc_check.py --limit "$LIMIT" \
        --case hsr_tile func ss "$REFERENCE" "$OUT/$1.check.tsv" > "$OUT/$1.compare.txt" 2>&1
    compare=$?
}

verdict() {
    if [ "$1" -eq 0 ]; then
        echo "$2: the check failed as it must ($3)"
    else
        echo "$2: NOT AS EXPECTED ($3), logs in $OUT"
        unexpected=$((unexpected + 1))
    fi
}

# One input delay 5 ps larger
# The session reads the file, and the comparison finds the port's setup slack 5 ps lower.
port=quad_valid
perl -pe 's/^set_input_delay (\S+)(?= .* -max .*\[get_ports \{'$port'\}\]$)/sprintf("set_input_delay %.4f", $1 + 5)/e' \
    "$SDC" > "$OUT/bad_delay.sdc"
changed=$(diff "$SDC" "$OUT/bad_delay.sdc" | grep -c '^>')
run_check bad_delay "$OUT/bad_delay.sdc"
found=$(grep -m1 "FAIL.*$port setup" "$OUT/bad_delay.compare.txt")
[ "$changed" -eq 1 ] && [ "$session" -eq 0 ] && [ "$compare" -ne 0 ] && [ -n "$found" ]
verdict $? "input delay of $port 5 ps larger" "${found:-$changed lines changed, session exit $session, comparison exit $compare}"

# A port that the tile does not have
{ cat "$SDC"; echo "set_input_delay 10 -clock [get_clocks {clk}] [get_ports {no_such_port}]"; } > "$OUT/bad_port.sdc"
run_check bad_port "$OUT/bad_port.sdc"
found=$(grep -m1 -E "Error: .*(no_such_port|not found)" "$OUT/bad_port.log")
[ "$session" -ne 0 ] && [ "$compare" -ne 0 ] && [ -n "$found" ]
verdict $? "unknown port" "${found:-session exit $session, comparison exit $compare}"

# A file cut off in the middle of a line
{ head -n 40 "$SDC"; printf 'set_input_delay 10 -clock [get_clocks {clk'; } > "$OUT/bad_cut.sdc"
run_check bad_cut "$OUT/bad_cut.sdc"
found=$(grep -m1 -E "^Error" "$OUT/bad_cut.log")
[ "$session" -ne 0 ] && [ "$compare" -ne 0 ] && [ -n "$found" ]
verdict $? "file cut off" "${found:-session exit $session, comparison exit $compare}"

# No file
run_check missing "$OUT/no_such.sdc"
found=$(grep -m1 -E "^Error" "$OUT/missing.log")
[ "$session" -ne 0 ] && [ "$compare" -ne 0 ] && [ -n "$found" ]
verdict $? "missing file" "${found:-session exit $session, comparison exit $compare}"

if [ "$unexpected" -ne 0 ]; then
    echo "handoff-test: $unexpected cases did not fail the check"
    exit 1
fi
echo "handoff-test: every bad input failed the check"
