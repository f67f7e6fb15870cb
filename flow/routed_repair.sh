#!/bin/bash
# Arguments: step, routed database, output database. SPLIT_LEAVES=1 splits
# slow clock leaves in the first round, ENDPOINTS names an ECO's changed
# pins.
set -euo pipefail
step=$1
current=$2
out=$3
unset LEAVES
openroad="openroad -no_splash -exit"
rounds=$(tclsh <<< "source $SETTINGS; puts \$routed_repair_rounds")

# Each round extracts and times what the last one routed, so that a miss
# that a repair leaves is printed here and not first at sign-off.
for round in $(seq 1 $((rounds + 1))); do
  spef=$BUILD/${step}_$round.spef
  DB=$current SPEF=$spef $openroad flow/extract.tcl
  leaves=()
  if [ "$round" = 1 ] && [ "${SPLIT_LEAVES:-0}" = 1 ]; then
    DB=$current SPEF=$spef VIEW_CORNER=tt LEAVES=$BUILD/reports/${step}_leaves.txt $openroad flow/clock_wires.tcl
    leaves=(LEAVES=$BUILD/reports/${step}_leaves.txt)
  fi
  action=repair
  [ "$round" -gt "$rounds" ] && action=check
  rm -f "$BUILD/${step}_$round.odb"
  env "${leaves[@]}" STEP=$step ROUND=$round ACTION=$action DB=$current SPEF=$spef OUT=$BUILD/${step}_$round.odb \
    $openroad flow/routed_repair.tcl
  [ -f "$BUILD/${step}_$round.odb" ] || break
  current=$BUILD/${step}_$round.odb
done
cp "$current" "$out"
