#!/usr/bin/env bash
# One expected bit of the tile inverted: exactly one mismatch
set -uo pipefail
: "${CASES_OUT:?folder for the case runs}"
cd "$(dirname "$0")/../../.."

out=$CASES_OUT/flipped_bit
mkdir -p "$out"
${MAKE:-make} --no-print-directory scan-patterns-tile PATTERN_TILE_OUT="$out" PATTERN_ARGS=+flip_expected \
  > "$out/make.log" 2>&1
status=$?

if [ $status -ne 0 ] && grep -q 'SCAN PATTERNS FAIL: .*, 1 mismatches (0 unknown)' "$out/patterns.log"; then
  echo "flipped bit failed as it must"
  grep -h -o 'SCAN PATTERNS FAIL.*' "$out/patterns.log"
  exit 0
fi
echo "flipped bit did not fail as it must, log in $out"
tail -5 "$out/make.log"
exit 1
