#!/usr/bin/env bash
# Each floorplan and scan item of the floorplan check, failed on purpose
# on a copy of the databases with one fault
set -uo pipefail
: "${PNR:?the command of the layout tool}" "${TILE_DIR:?}" "${TOP_DIR:?}" "${OUT:?}"
cd "$(dirname "$0")/../.."

# Fault, level it spoils, and the line the check must fail
faults=(
  "utilization tile tile utilization at start"
  "outline tile tile outline"
  "tile_pins tile tile pins, every signal"
  "tile_layers tile tile routing layers"
  "tile_power_pins tile tile power pins"
  "slvt tile tile SLVT share"
  "tile_balance tile tile scan chain balance"
  "tile_latch tile tile lockup latches"
  "top_pins top top pins, rasterizer slots"
  "orientation top top u_tile5 orientation"
  "channel top top channels between tiles"
  "top_layers top top routing layers"
  "top_supply_pins top top supply pins"
  "slvt top top SLVT share"
  "top_cells top top placed cells"
  "top_balance top top scan chain balance"
  "crossing top top phase crossings"
  "phase_skip top top phase crossings"
  "spare_missing tile tile spare masters"
  "spare_tie top top spare tie-off"
  "spare_placed tile tile spare placement"
)

# Links to the good databases
link_level() {
  rm -rf "$2"
  mkdir -p "$2"
  for file in "$1"/*.odb; do
    ln -s "$(realpath "$file")" "$2/$(basename "$file")"
  done
}

# Stage judged: the routed one where it exists, so that wires are judged
stage_of() {
  for stage in 9_final 8_route 5_place; do
    if [ -f "$1/$stage.odb" ]; then
      echo $stage
      return
    fi
  done
}
tile_stage=$(stage_of "$TILE_DIR")
top_stage=$(stage_of "$TOP_DIR")

missed=0
found=0
for entry in "${faults[@]}"; do
  read -r fault level line <<< "$entry"
  folder=$OUT/$fault
  link_level "$TILE_DIR" "$folder/hsr_tile"
  link_level "$TOP_DIR" "$folder/hsr_top"
  source_dir=$TILE_DIR
  stage=$tile_stage
  if [ "$level" = top ]; then
    source_dir=$TOP_DIR
    stage=$top_stage
  fi
  if ! FAULT=$fault STAGE=$stage SOURCE_DIR=$source_dir TARGET_DIR=$folder/hsr_$level \
      $PNR -threads 1 -no_init -exit tests/checks/floorplan_faults.tcl > "$folder/fault.log" 2>&1; then
    echo "MISS $fault: the fault could not be made, see $folder/fault.log"
    missed=$((missed + 1))
    continue
  fi
  TILE_DIR=$folder/hsr_tile TOP_DIR=$folder/hsr_top TILE_STAGE=$tile_stage TOP_STAGE=$top_stage \
    $PNR -threads 1 -no_init -exit scripts/check_floorplan.tcl > "$folder/check.log" 2>&1
  status=$?
  verdict=$(grep -m1 -F "$line" "$folder/check.log" | grep -E '^FAIL' || true)
  if [ $status -ne 0 ] && [ -n "$verdict" ]; then
    echo "seen: $verdict"
    found=$((found + 1))
  else
    echo "MISS $fault: exit $status, $(grep -m1 -F "$line" "$folder/check.log" || echo "no line '$line'")"
    missed=$((missed + 1))
  fi
done
echo "$found faults found, $missed missed"
[ $missed -eq 0 ]
