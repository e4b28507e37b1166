#!/usr/bin/env bash
# Capture edge 3.8 ns after the last load edge, while scan_clk2 and
# scan_clk3 are still high: columns 2 and 3 must miss it, columns 0 and 1 not
set -uo pipefail
: "${CASES_OUT:?folder for the case runs}"
cd "$(dirname "$0")/../../.."

out=$CASES_OUT/early_capture
mkdir -p "$out"
${MAKE:-make} --no-print-directory scan-patterns-top PATTERN_TOP_OUT="$out" PATTERN_ARGS=+capture_ns=3.8 \
  > "$out/make.log" 2>&1
status=$?

columns=$(grep -h '^mismatched unloaded bits by column:' "$out/patterns.log" 2>/dev/null)
if [ $status -ne 0 ] && grep -q 'SCAN PATTERNS FAIL' "$out/patterns.log" \
  && [[ $columns =~ column:\ 0\ 0\ [1-9][0-9]*\ [1-9][0-9]*$ ]]; then
  echo "early capture failed as it must ($columns)"
  grep -h -o 'SCAN PATTERNS FAIL.*' "$out/patterns.log"
  exit 0
fi
echo "early capture did not fail as it must, log in $out"
tail -5 "$out/make.log"
exit 1
