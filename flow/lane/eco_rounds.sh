#!/bin/bash
# ============================================================================
# eco_rounds.sh : lane ECO rounds on the routed, extracted lane
# ============================================================================

set -euo pipefail

build=$LANE_BUILD
rounds=${LANE_ECO_ROUNDS:-3}
openroad="openroad -no_init -no_splash -exit"
input=5_3_fill
swaps_only=0
rm -f "$build"/5_4_eco_round*.* "$build"/5_4_eco_finish.* "$build"/5_4_eco_patch*.tcl \
  "$build"/5_4_eco_patch*.tcl.blocked "$build"/5_4_eco_blocked_*.txt

# Each round is timed afresh on the previous round's extraction, since an
# ECO session cannot time the nets that its own buffers split (lane-r20:
# +4.5 ps of setup in session, -8.6 ps routed).
for round in $(seq 1 "$rounds"); do
  patch=5_4_eco_patch_$round.tcl
  output=5_4_eco_round$round
  LANE_ECO_IN=$input LANE_ECO_PATCH=$patch LANE_ECO_SWAPS_ONLY=$swaps_only \
    $openroad flow/lane/eco.tcl > "$build/logs/5_4_eco_$round.log" 2>&1
  grep -E '^ECO (input|patch)' "$build/logs/5_4_eco_$round.log" | sed "s/^/round $round: /"

  # A patch whose route leaves violations is repaired again, once, without
  # buffers on the nets that feed their loads. New cells that do not route
  # then leave the round to swaps alone.
  routed=1
  LANE_ECO_IN=$input LANE_ECO_PATCH=$patch LANE_ECO_OUT=$output \
    $openroad flow/lane/eco_route.tcl > "$build/logs/6_final_$round.log" 2>&1 || routed=0
  if [ "$routed" = 0 ] && [ "$swaps_only" = 0 ] && [ -s "$build/$patch.blocked" ]; then
    tail -5 "$build/logs/6_final_$round.log"
    mv "$build/$patch.blocked" "$build/5_4_eco_blocked_$round.txt"
    echo "round $round: violations left at $(wc -l < "$build/5_4_eco_blocked_$round.txt") loads, the round is repaired again without buffers on their nets"
    LANE_ECO_IN=$input LANE_ECO_PATCH=$patch LANE_ECO_SWAPS_ONLY=0 LANE_ECO_BLOCKED="$build/5_4_eco_blocked_$round.txt" \
      $openroad flow/lane/eco.tcl > "$build/logs/5_4_eco_${round}b.log" 2>&1
    grep -E '^ECO (blocked|patch)' "$build/logs/5_4_eco_${round}b.log" | sed "s/^/round $round: /"
    routed=1
    LANE_ECO_IN=$input LANE_ECO_PATCH=$patch LANE_ECO_OUT=$output \
      $openroad flow/lane/eco_route.tcl > "$build/logs/6_final_${round}b.log" 2>&1 || routed=0
  fi
  if [ "$routed" = 0 ]; then
    tail -5 "$build/logs/6_final_$round.log"
    if [ "$swaps_only" = 1 ]; then
      echo "round $round: the ECO route failed with swaps alone"
      exit 1
    fi
    echo "round $round: new cells did not route, the round is repeated with swaps alone"
    swaps_only=1
    LANE_ECO_IN=$input LANE_ECO_PATCH=$patch LANE_ECO_SWAPS_ONLY=1 \
      $openroad flow/lane/eco.tcl > "$build/logs/5_4_eco_${round}s.log" 2>&1
    LANE_ECO_IN=$input LANE_ECO_PATCH=$patch LANE_ECO_OUT=$output \
      $openroad flow/lane/eco_route.tcl > "$build/logs/6_final_${round}s.log" 2>&1
  fi
  input=$output
  if grep -q 'nothing to repair' "$build/$patch"; then
    break
  fi
done

# Capture registers of the last setup misses to SLVT, timed exactly
LANE_ECO_IN=$input LANE_ECO_OUT=5_4_eco_finish \
  $openroad flow/lane/eco_finish.tcl > "$build/logs/5_4_eco_finish.log" 2>&1
grep -E '^register swaps' "$build/logs/5_4_eco_finish.log"
input=5_4_eco_finish

# The last step's layout is the final lane
for suffix in odb def spef; do
  cp "$build/$input.$suffix" "$build/6_final.$suffix.partial"
done
cp "$build/$input.v" "$build/pcl_lane_final.v"
for suffix in def spef odb; do
  mv "$build/6_final.$suffix.partial" "$build/6_final.$suffix"
done
echo "final lane from $input"
