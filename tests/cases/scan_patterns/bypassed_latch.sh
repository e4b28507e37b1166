#!/usr/bin/env bash
# Lockup latch scan_lockup2 of u_tile1 (column 1) made a buffer in a copy of
# the netlists: top chain 2 loses a place and must unload wrong bits
set -uo pipefail
: "${CASES_OUT:?folder for the case runs}" "${PATTERN_TOP_NETLIST:?}" "${PATTERN_TILE_NETLIST:?}"
cd "$(dirname "$0")/../../.."

out=$CASES_OUT/bypassed_latch
mkdir -p "$out"
${PYTHON_EXE:-python3} tests/scan/bypass_lockup.py --top "$PATTERN_TOP_NETLIST" --tile "$PATTERN_TILE_NETLIST" \
  --instance u_tile1 --chain 2 --out "$out/netlist" || exit 1
${MAKE:-make} --no-print-directory scan-patterns-top PATTERN_TOP_OUT="$out" \
  PATTERN_TOP_NETLIST="$out/netlist/hsr_top.v" PATTERN_TILE_NETLIST="$out/netlist/hsr_tile.v" > "$out/make.log" 2>&1
status=$?

# Chain 2 must have the most wrong bits, since the others go wrong only
# through what the wrongly loaded cells of chain 2 capture
chains=$(grep -h '^mismatched unloaded bits by chain:' "$out/patterns.log" 2>/dev/null)
worst=$(echo "${chains#*:}" | tr -d '()' | xargs -n 2 2>/dev/null | sort -k 2 -n -r | head -1 | cut -d ' ' -f 1)
if [ $status -ne 0 ] && grep -q 'SCAN PATTERNS FAIL' "$out/patterns.log" && [ "$worst" = 2 ]; then
  echo "bypassed latch failed as it must, most in chain 2 ($chains)"
  grep -h -o 'SCAN PATTERNS FAIL.*' "$out/patterns.log"
  rm -rf "$out/netlist"
  exit 0
fi
echo "bypassed latch did not fail as it must, log in $out"
tail -5 "$out/make.log"
exit 1
